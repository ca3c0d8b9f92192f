// ============================================================================
// scan_shift_tb.sv
// Scan shift of random patterns through every chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_TOP
    localparam int  CHAINS       = 35;
`else
    localparam int  CHAINS       = 4;
`endif
    localparam int  PATTERN_BITS = 512;
    localparam real PERIOD       = 10.0;

    // Every clock pin runs at 100 MHz in shift, so one clock serves every
    // domain.
    logic              clk     = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    logic [CHAINS-1:0] scan_out;

    int                length   [CHAINS];
    bit                inverted [CHAINS];
    bit [PATTERN_BITS-1:0] pattern [CHAINS];
    int                checked  [CHAINS];
    int                wrong    [CHAINS];
    int                unknown  [CHAINS];
    int                longest  = 0;
    int                failures = 0;
    integer            seed     = 1;

`ifdef SCAN_TOP
    // Functional inputs stay open, since in shift every scan flop takes its
    // scan input and every clock gate is open.
    ttb_top dut (
        .core_clk          (clk),
        .core_rst_n        (1'b1),
        .lane_em0_clk      (clk),
        .lane_em0_rst_n    (1'b1),
        .lane_had0_clk     (clk),
        .lane_had0_rst_n   (1'b1),
        .lane_em1_clk      (clk),
        .lane_em1_rst_n    (1'b1),
        .lane_had1_clk     (clk),
        .lane_had1_rst_n   (1'b1),
        .lane_em2_clk      (clk),
        .lane_em2_rst_n    (1'b1),
        .lane_had2_clk     (clk),
        .lane_had2_rst_n   (1'b1),
        .lane_em3_clk      (clk),
        .lane_em3_rst_n    (1'b1),
        .lane_had3_clk     (clk),
        .lane_had3_rst_n   (1'b1),
        .lane_em4_clk      (clk),
        .lane_em4_rst_n    (1'b1),
        .lane_had4_clk     (clk),
        .lane_had4_rst_n   (1'b1),
        .lane_em5_clk      (clk),
        .lane_em5_rst_n    (1'b1),
        .lane_had5_clk     (clk),
        .lane_had5_rst_n   (1'b1),
        .lane_em6_clk      (clk),
        .lane_em6_rst_n    (1'b1),
        .lane_had6_clk     (clk),
        .lane_had6_rst_n   (1'b1),
        .lane_em7_clk      (clk),
        .lane_em7_rst_n    (1'b1),
        .lane_had7_clk     (clk),
        .lane_had7_rst_n   (1'b1),
        .ring_clk          (clk),
        .ring_rst_n        (1'b1),
        .scan_en           (1'b1),
        .scan_in           (scan_in),
        .scan_out          (scan_out)
    );
`else
    ttb_pair dut (
        .lane_em_clk       (clk),
        .lane_em_rst_n     (1'b1),
        .lane_em_data      (64'd0),
        .lane_em_valid     (1'b0),
        .lane_had_clk      (clk),
        .lane_had_rst_n    (1'b1),
        .lane_had_data     (64'd0),
        .lane_had_valid    (1'b0),
        .core_clk          (clk),
        .core_rst          (1'b0),
        .\release          (1'b0),
        .release_crossing  (12'd0),
        .pair_ready        (),
        .pair_crossing     (),
        .pair_status_valid (),
        .pair_status       (),
        .lut_read          (),
        .lut_addr          (),
        .lut_data          (128'd0),
        .bank_write        (),
        .bank_addr         (),
        .bank_data         (),
        .cfg_valid         (1'b0),
        .cfg_write         (1'b0),
        .cfg_addr          (8'd0),
        .cfg_wdata         (16'd0),
        .cfg_rvalid        (),
        .cfg_rdata         (),
        .scan_en           (1'b1),
        .scan_in           (scan_in),
        .scan_out          (scan_out)
    );
`endif

    always #(PERIOD / 2) clk = ~clk;

    // Chain lengths and polarity from the trace of the database
    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            string length_name;
            string inverted_name;
            int    chain_length;
            int    value;

            length_name   = $sformatf("length%0d=%%d", chain);
            inverted_name = $sformatf("inverted%0d=%%d", chain);
            if (!$value$plusargs(length_name, chain_length) || !$value$plusargs(inverted_name, value)) begin
                $display("SCAN SHIFT FAIL: no +length%0d or +inverted%0d given", chain, chain);
                $finish;
            end
            length[chain]   = chain_length;
            inverted[chain] = value != 0;
            longest         = (length[chain] > longest) ? length[chain] : longest;
            for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++)
                pattern[chain][bit_index] = $random(seed) & 1;
        end
    end

    // Shift
    // Bit k enters before rising edge k and leaves the chain's last flop
    // after edge k + length - 1, inverted once for each inverting stage.
    initial begin
        #1;
        for (int edge_index = 0; edge_index < longest + PATTERN_BITS; edge_index++) begin
            for (int chain = 0; chain < CHAINS; chain++)
                scan_in[chain] = (edge_index < PATTERN_BITS) ? pattern[chain][edge_index] : 1'b0;

            @(posedge clk);
            #(PERIOD / 4);

            for (int chain = 0; chain < CHAINS; chain++) begin
                int offset;
                offset = edge_index - (length[chain] - 1);
                if (offset >= 0 && offset < PATTERN_BITS) begin
                    checked[chain]++;
                    if ($isunknown(scan_out[chain]))
                        unknown[chain]++;
                    else if (scan_out[chain] !== (pattern[chain][offset] ^ inverted[chain]))
                        wrong[chain]++;
                end
            end
            @(negedge clk);
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            if (checked[chain] != PATTERN_BITS || wrong[chain] || unknown[chain]) begin
                failures++;
                $display("chain %0d: FAIL, %0d of %0d bits wrong and %0d unknown after %0d flops",
                         chain, wrong[chain], checked[chain], unknown[chain], length[chain]);
            end else begin
                $display("chain %0d: %0d bits through %0d flops", chain, checked[chain], length[chain]);
            end
        end
        if (failures)
            $display("SCAN SHIFT FAIL");
        else
            $display("SCAN SHIFT PASS");
        $finish;
    end

endmodule
