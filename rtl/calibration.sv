// ============================================================================
// calibration.sv
// Pedestal, noise cut, lookup gain and offset per side
// ============================================================================

module calibration (
    input  logic             clk,

    input  logic [1:0][8:0]  primitives,
    input  logic             missing,
    input  logic [3:0]       ring,
    input  logic [63:0]      lookup_data,

    input  logic [7:0]       pedestal,
    input  logic [23:0]      thresholds,
    input  logic [127:0]     noise_cuts,

    output logic [1:0][7:0]  energy,
    output logic [1:0]       saturated,
    output logic [1:0]       fine_grain,
    output logic             missing_out
);

    logic [63:0]  lookup_word;
    logic [7:0]   range_cut;
    logic         range_missing;
    logic         product_missing;
    logic         scaled_missing;

    // ------------------------------------------------------------------------
    // Lookup register
    // ------------------------------------------------------------------------
    always_ff @(posedge clk)
        lookup_word <= lookup_data;

    // Ring flags
    always_ff @(posedge clk) begin
        range_cut       <= noise_cuts[8*ring +: 8];
        range_missing   <= missing;
        product_missing <= range_missing;
        scaled_missing  <= product_missing;
        missing_out     <= scaled_missing;
    end

    // ------------------------------------------------------------------------
    // Tower pipelines
    // ------------------------------------------------------------------------
    for (genvar t = 0; t < 2; t++) begin : g_tower
        logic [7:0]   raw;
        logic [7:0]   above_pedestal;
        logic [1:0]   range;
        logic [15:0]  entry;

        logic [7:0]   range_energy;
        logic [9:0]   range_gain;
        logic [5:0]   range_offset;
        logic         range_saturated;
        logic         range_fine_grain;

        logic [13:0]  product_low;
        logic [13:0]  product_high;
        logic [5:0]   product_offset;
        logic         product_saturated;
        logic         product_zero;
        logic         product_fine_grain;

        logic [9:0]   scaled;
        logic [5:0]   scaled_offset;
        logic         scaled_saturated;
        logic         scaled_zero;
        logic         scaled_fine_grain;
        logic [10:0]  sum;

        // Pedestal and range, from one cycle's register values, so that a
        // register written in traffic reaches a ring whole. A threshold of 0
        // leaves its range unused.
        assign raw            = primitives[t][7:0];
        assign above_pedestal = (raw < pedestal) ? 8'd0 : raw - pedestal;

        always_comb begin
            if (above_pedestal < thresholds[7:0])
                range = 2'd0;
            else if (above_pedestal < thresholds[15:8])
                range = 2'd1;
            else if (above_pedestal < thresholds[23:16])
                range = 2'd2;
            else
                range = 2'd3;
        end

        assign entry = lookup_word[16*range +: 16];

        always_ff @(posedge clk) begin
            range_energy     <= above_pedestal;
            range_gain       <= entry[15:6];
            range_offset     <= entry[5:0];
            range_saturated  <= !missing && (raw == 8'd255);
            range_fine_grain <= !missing && primitives[t][8];
        end

        // Gain, first stage, and noise cut
        always_ff @(posedge clk) begin
            product_low        <= range_energy[3:0] * range_gain;
            product_high       <= range_energy[7:4] * range_gain;
            product_offset     <= range_offset;
            product_saturated  <= range_saturated;
            product_zero       <= !range_saturated && (range_missing || (range_energy < range_cut));
            product_fine_grain <= range_fine_grain;
        end

        // Gain, second stage
        always_ff @(posedge clk) begin
            scaled            <= 10'(({4'd0, product_low} + {product_high, 4'd0} + 18'd128) >> 8);
            scaled_offset     <= product_offset;
            scaled_saturated  <= product_saturated;
            scaled_zero       <= product_zero;
            scaled_fine_grain <= product_fine_grain;
        end

        // Offset and clamp
        assign sum = {1'b0, scaled} + {5'd0, scaled_offset};

        always_ff @(posedge clk) begin
            if (scaled_saturated) begin
                energy[t]    <= 8'd255;
                saturated[t] <= 1'b1;
            end else if (scaled_zero) begin
                energy[t]    <= 8'd0;
                saturated[t] <= 1'b0;
            end else if (sum >= 11'd255) begin
                energy[t]    <= 8'd255;
                saturated[t] <= 1'b1;
            end else begin
                energy[t]    <= sum[7:0];
                saturated[t] <= 1'b0;
            end
            fine_grain[t] <= scaled_fine_grain;
        end
    end

endmodule
