// ============================================================================
// four_state_tb.sv
// Control outputs known after reset, without configuration
// ============================================================================

`timescale 1ns / 1ps

module four_state_tb;

    logic        core_clk        = 1'b0;
    logic        ring_clk        = 1'b0;
    logic        core_rst_n      = 1'b0;
    logic        ring_rst_n      = 1'b0;
    logic        lane_rst_n      = 1'b0;
    logic        crossing_marker = 1'b0;
    logic [15:0] lane_clk        = '0;
    logic [63:0] lane_data [16];
    logic        lane_valid      = 1'b0;
    logic [31:0] out_data  [8];
    logic        out_valid [8];
    logic        out_start [8];
    logic [7:0]  ring_out;
    logic        ring_out_valid;
    logic [34:0] scan_out;

    int  unknown_count = 0;
    bit  checking_core = 1'b0;
    bit  checking_ring = 1'b0;
    int  core_cycle    = 0;
    int  releases_seen = 0;
    int  frames_seen   = 0;
    longint unsigned signature = 64'd0;

    ttb_top dut (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .lane_em0_clk    (lane_clk[0]),
        .lane_em0_rst_n  (lane_rst_n),
        .lane_em0_data   (lane_data[0]),
        .lane_em0_valid  (lane_valid),
        .lane_had0_clk   (lane_clk[1]),
        .lane_had0_rst_n (lane_rst_n),
        .lane_had0_data  (lane_data[1]),
        .lane_had0_valid (lane_valid),
        .lane_em1_clk    (lane_clk[2]),
        .lane_em1_rst_n  (lane_rst_n),
        .lane_em1_data   (lane_data[2]),
        .lane_em1_valid  (lane_valid),
        .lane_had1_clk   (lane_clk[3]),
        .lane_had1_rst_n (lane_rst_n),
        .lane_had1_data  (lane_data[3]),
        .lane_had1_valid (lane_valid),
        .lane_em2_clk    (lane_clk[4]),
        .lane_em2_rst_n  (lane_rst_n),
        .lane_em2_data   (lane_data[4]),
        .lane_em2_valid  (lane_valid),
        .lane_had2_clk   (lane_clk[5]),
        .lane_had2_rst_n (lane_rst_n),
        .lane_had2_data  (lane_data[5]),
        .lane_had2_valid (lane_valid),
        .lane_em3_clk    (lane_clk[6]),
        .lane_em3_rst_n  (lane_rst_n),
        .lane_em3_data   (lane_data[6]),
        .lane_em3_valid  (lane_valid),
        .lane_had3_clk   (lane_clk[7]),
        .lane_had3_rst_n (lane_rst_n),
        .lane_had3_data  (lane_data[7]),
        .lane_had3_valid (lane_valid),
        .lane_em4_clk    (lane_clk[8]),
        .lane_em4_rst_n  (lane_rst_n),
        .lane_em4_data   (lane_data[8]),
        .lane_em4_valid  (lane_valid),
        .lane_had4_clk   (lane_clk[9]),
        .lane_had4_rst_n (lane_rst_n),
        .lane_had4_data  (lane_data[9]),
        .lane_had4_valid (lane_valid),
        .lane_em5_clk    (lane_clk[10]),
        .lane_em5_rst_n  (lane_rst_n),
        .lane_em5_data   (lane_data[10]),
        .lane_em5_valid  (lane_valid),
        .lane_had5_clk   (lane_clk[11]),
        .lane_had5_rst_n (lane_rst_n),
        .lane_had5_data  (lane_data[11]),
        .lane_had5_valid (lane_valid),
        .lane_em6_clk    (lane_clk[12]),
        .lane_em6_rst_n  (lane_rst_n),
        .lane_em6_data   (lane_data[12]),
        .lane_em6_valid  (lane_valid),
        .lane_had6_clk   (lane_clk[13]),
        .lane_had6_rst_n (lane_rst_n),
        .lane_had6_data  (lane_data[13]),
        .lane_had6_valid (lane_valid),
        .lane_em7_clk    (lane_clk[14]),
        .lane_em7_rst_n  (lane_rst_n),
        .lane_em7_data   (lane_data[14]),
        .lane_em7_valid  (lane_valid),
        .lane_had7_clk   (lane_clk[15]),
        .lane_had7_rst_n (lane_rst_n),
        .lane_had7_data  (lane_data[15]),
        .lane_had7_valid (lane_valid),
        .crossing_marker (crossing_marker),
        .out0_data       (out_data[0]),
        .out0_valid      (out_valid[0]),
        .out0_start      (out_start[0]),
        .out1_data       (out_data[1]),
        .out1_valid      (out_valid[1]),
        .out1_start      (out_start[1]),
        .out2_data       (out_data[2]),
        .out2_valid      (out_valid[2]),
        .out2_start      (out_start[2]),
        .out3_data       (out_data[3]),
        .out3_valid      (out_valid[3]),
        .out3_start      (out_start[3]),
        .out4_data       (out_data[4]),
        .out4_valid      (out_valid[4]),
        .out4_start      (out_start[4]),
        .out5_data       (out_data[5]),
        .out5_valid      (out_valid[5]),
        .out5_start      (out_start[5]),
        .out6_data       (out_data[6]),
        .out6_valid      (out_valid[6]),
        .out6_start      (out_start[6]),
        .out7_data       (out_data[7]),
        .out7_valid      (out_valid[7]),
        .out7_start      (out_start[7]),
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_rst_n),
        .ring_in         (8'd0),
        .ring_in_valid   (1'b0),
        .ring_out        (ring_out),
        .ring_out_valid  (ring_out_valid),
        .scan_en         (1'b0),
        .scan_in         (35'd0),
        .scan_out        (scan_out)
    );

    // ========================================================================
    // Clocks, resets and markers
    // ========================================================================

    always #0.5 core_clk = ~core_clk;
    always #5.0 ring_clk = ~ring_clk;

    for (genvar lane = 0; lane < 16; lane++) begin : lane_clocks
        initial begin
            #(0.17 * lane);
            forever #1.25 lane_clk[lane] = ~lane_clk[lane];
        end
    end

    // Lanes send framed crossings with headers about 13 cycles ahead of
    // partition cycle 0, so that the partitions lock and become ready
    function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [63:0] data);
        logic [31:0] value;
        value = crc;
        for (int index = 0; index < 64; index++)
            value = (value[0] ^ data[index]) ? ((value >> 1) ^ 32'hEDB88320) : (value >> 1);
        return value;
    endfunction

    for (genvar lane = 0; lane < 16; lane++) begin : lane_words
        int          word_count = 0;
        int          position;
        logic [63:0] word;
        logic [31:0] crc;

        always @(negedge lane_clk[lane]) begin
            if (lane_valid) begin
                position = (word_count + 5) % 10;
                if (position == 0)
                    word = {8'hBC, 12'(100 + (word_count + 5) / 10), 44'd0};
                else if (position < 9)
                    word = {4{7'd0, 9'((position * 37 + lane * 5) % 300)}};
                else
                    word = {32'd0, ~crc};
                crc             = (position == 0) ? crc_word(32'hFFFFFFFF, word) : crc_word(crc, word);
                lane_data[lane] <= word;
                word_count      <= word_count + 1;
            end else
                lane_data[lane] <= '0;
        end
    end

    // Markers keep coming, so that releases, lookup reads and bank writes
    // run on the default configuration
    always @(negedge core_clk) begin
        core_cycle      <= core_cycle + 1;
        crossing_marker <= core_rst_n && (core_cycle % 25 == 7);
    end

    initial begin
        #60.3;
        core_rst_n = 1'b1;
        lane_rst_n = 1'b1;
        lane_valid = 1'b1;
        #3.1;
        ring_rst_n = 1'b1;

        // Checks start once each reset synchronizer has let go
        #20;
        checking_core = 1'b1;
        #40;
        checking_ring = 1'b1;

        #2500;
        $display("%0d releases and %0d frame starts seen", releases_seen, frames_seen);
        if (releases_seen == 0 || frames_seen == 0)
            unknown_count++;
        $display("CONTROL SIGNATURE %016h", signature);
        if (unknown_count == 0)
            $display("FOUR STATE PASS");
        else
            $display("FOUR STATE FAIL: %0d unknown control values", unknown_count);
        $finish;
    end

    // ========================================================================
    // Checks
    // ========================================================================

    // Every checked value is also folded into a signature. Verilator runs
    // of the same bench from different random power-up values must give
    // the same signature (run.sh), which finds a missing reset whose
    // unknown an if or a case hides in this four-state run.
    task automatic check_known(input logic value, input string name);
        signature = signature * 64'd1099511628211 + 64'(value === 1'b1) + 64'd1;
        if ($isunknown(value)) begin
            if (unknown_count < 20)
                $display("UNKNOWN %s at %0t", name, $time);
            unknown_count++;
        end
    endtask

    always @(negedge core_clk) begin
        if (checking_core) begin
            for (int port = 0; port < 8; port++) begin
                check_known(out_valid[port], $sformatf("out%0d_valid", port));
                check_known(out_start[port], $sformatf("out%0d_start", port));
            end
            check_known(dut.u_pair0.\release , "u_pair0.release");
            check_known(dut.u_pair1.\release , "u_pair1.release");
            check_known(dut.u_pair2.\release , "u_pair2.release");
            check_known(dut.u_pair3.\release , "u_pair3.release");
            check_known(dut.u_pair4.\release , "u_pair4.release");
            check_known(dut.u_pair5.\release , "u_pair5.release");
            check_known(dut.u_pair6.\release , "u_pair6.release");
            check_known(dut.u_pair7.\release , "u_pair7.release");
            check_known(dut.u_pair0.lut_read, "u_pair0.lut_read");
            check_known(dut.u_pair1.lut_read, "u_pair1.lut_read");
            check_known(dut.u_pair2.lut_read, "u_pair2.lut_read");
            check_known(dut.u_pair3.lut_read, "u_pair3.lut_read");
            check_known(dut.u_pair4.lut_read, "u_pair4.lut_read");
            check_known(dut.u_pair5.lut_read, "u_pair5.lut_read");
            check_known(dut.u_pair6.lut_read, "u_pair6.lut_read");
            check_known(dut.u_pair7.lut_read, "u_pair7.lut_read");
            check_known(dut.u_pair0.bank_write, "u_pair0.bank_write");
            check_known(dut.u_pair1.bank_write, "u_pair1.bank_write");
            check_known(dut.u_pair2.bank_write, "u_pair2.bank_write");
            check_known(dut.u_pair3.bank_write, "u_pair3.bank_write");
            check_known(dut.u_pair4.bank_write, "u_pair4.bank_write");
            check_known(dut.u_pair5.bank_write, "u_pair5.bank_write");
            check_known(dut.u_pair6.bank_write, "u_pair6.bank_write");
            check_known(dut.u_pair7.bank_write, "u_pair7.bank_write");
        end
    end

    always @(posedge core_clk) begin
        releases_seen <= releases_seen + dut.u_pair0.\release ;
        for (int port = 0; port < 8; port++)
            frames_seen = frames_seen + (out_start[port] === 1'b1);
    end

    always @(negedge ring_clk)
        if (checking_ring)
            check_known(ring_out_valid, "ring_out_valid");

endmodule
