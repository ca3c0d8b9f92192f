// ============================================================================
// ttb_pair.sv
// Lane-pair partition of the tower builder
// ============================================================================

module ttb_pair #(
    parameter int ELASTIC_DEPTH = 16
) (
    input  logic          lane_em_clk,
    input  logic          lane_em_rst_n,
    input  logic [63:0]   lane_em_data,
    input  logic          lane_em_valid,

    input  logic          lane_had_clk,
    input  logic          lane_had_rst_n,
    input  logic [63:0]   lane_had_data,
    input  logic          lane_had_valid,

    input  logic          core_clk,
    input  logic          core_rst,

    input  logic          \release ,
    input  logic [11:0]   release_crossing,
    output logic          pair_ready,
    output logic [11:0]   pair_crossing,
    output logic          pair_status_valid,
    output logic [7:0]    pair_status,

    output logic          lut_read,
    output logic [7:0]    lut_addr,
    input  logic [127:0]  lut_data,

    output logic          bank_write,
    output logic [6:0]    bank_addr,
    output logic [63:0]   bank_data,

    input  logic          cfg_valid,
    input  logic          cfg_write,
    input  logic [7:0]    cfg_addr,
    input  logic [15:0]   cfg_wdata,
    output logic          cfg_rvalid,
    output logic [15:0]   cfg_rdata,

    input  logic          scan_en,
    input  logic [3:0]    scan_in,
    output logic [3:0]    scan_out
);


    // ------------------------------------------------------------------------
    // Signals
    // ------------------------------------------------------------------------
    logic                         rst;
    logic [1:0]                   lane_rst;

    logic [1:0]                   write_valid;
    logic [1:0][63:0]             write_word;
    logic [1:0]                   write_header;
    logic [1:0]                   write_crc_error;
    logic [1:0]                   lane_locked;

    logic [1:0]                   head_valid;
    logic [1:0][63:0]             head_word;
    logic [1:0]                   head_header;
    logic [1:0]                   head_crc_error;
    logic [1:0]                   overflow;
    logic [1:0]                   pop;
    logic [1:0]                   locked;

    logic                         ring_valid;
    logic                         ring_half;
    logic [2:0]                   ring_word;
    logic [3:0]                   ring_crossing;
    logic [1:0][1:0][8:0]         ring_primitives;
    logic [1:0]                   ring_missing;

    logic [127:0]                 em_noise_cuts;
    logic [127:0]                 had_noise_cuts;
    logic [7:0]                   em_pedestal;
    logic [7:0]                   had_pedestal;
    logic [23:0]                  em_thresholds;
    logic [23:0]                  had_thresholds;
    logic [3:0]                   page;
    logic [1:0]                   lane_enable;
    logic [7:0]                   had_veto;

    logic [1:0][7:0]              em_energy;
    logic [1:0]                   em_saturated;
    logic [1:0]                   em_fine_grain;
    logic                         em_missing;
    logic [1:0][7:0]              had_energy;
    logic [1:0]                   had_saturated;
    logic [1:0]                   had_fine_grain;
    logic                         had_missing;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    always_ff @(posedge core_clk)
        rst <= core_rst;

    reset_sync em_reset_sync (
        .clk      (lane_em_clk),
        .rst_n_in (lane_em_rst_n),
        .rst      (lane_rst[0])
    );

    reset_sync had_reset_sync (
        .clk      (lane_had_clk),
        .rst_n_in (lane_had_rst_n),
        .rst      (lane_rst[1])
    );

    // ------------------------------------------------------------------------
    // Lane receivers and elastic buffers
    // ------------------------------------------------------------------------
    lane_receiver em_receiver (
        .clk             (lane_em_clk),
        .rst             (lane_rst[0]),
        .data            (lane_em_data),
        .valid           (lane_em_valid),
        .write_valid     (write_valid[0]),
        .write_word      (write_word[0]),
        .write_header    (write_header[0]),
        .write_crc_error (write_crc_error[0]),
        .locked          (lane_locked[0])
    );

    lane_receiver had_receiver (
        .clk             (lane_had_clk),
        .rst             (lane_rst[1]),
        .data            (lane_had_data),
        .valid           (lane_had_valid),
        .write_valid     (write_valid[1]),
        .write_word      (write_word[1]),
        .write_header    (write_header[1]),
        .write_crc_error (write_crc_error[1]),
        .locked          (lane_locked[1])
    );

    elastic_buffer #(.DEPTH(ELASTIC_DEPTH)) em_buffer (
        .lane_clk        (lane_em_clk),
        .lane_rst        (lane_rst[0]),
        .scan_en         (scan_en),
        .write_valid     (write_valid[0]),
        .write_word      (write_word[0]),
        .write_header    (write_header[0]),
        .write_crc_error (write_crc_error[0]),
        .core_clk        (core_clk),
        .core_rst        (rst),
        .pop             (pop[0]),
        .head_valid      (head_valid[0]),
        .head_word       (head_word[0]),
        .head_header     (head_header[0]),
        .head_crc_error  (head_crc_error[0]),
        .overflow        (overflow[0])
    );

    elastic_buffer #(.DEPTH(ELASTIC_DEPTH)) had_buffer (
        .lane_clk        (lane_had_clk),
        .lane_rst        (lane_rst[1]),
        .scan_en         (scan_en),
        .write_valid     (write_valid[1]),
        .write_word      (write_word[1]),
        .write_header    (write_header[1]),
        .write_crc_error (write_crc_error[1]),
        .core_clk        (core_clk),
        .core_rst        (rst),
        .pop             (pop[1]),
        .head_valid      (head_valid[1]),
        .head_word       (head_word[1]),
        .head_header     (head_header[1]),
        .head_crc_error  (head_crc_error[1]),
        .overflow        (overflow[1])
    );

    // ------------------------------------------------------------------------
    // Deskew
    // ------------------------------------------------------------------------
    lane_deskew deskew (
        .clk               (core_clk),
        .rst               (rst),
        .release_pulse     (\release ),
        .release_crossing  (release_crossing),
        .pair_ready        (pair_ready),
        .pair_crossing     (pair_crossing),
        .pair_status_valid (pair_status_valid),
        .pair_status       (pair_status),
        .lut_read          (lut_read),
        .lut_addr          (lut_addr),
        .lane_enable       (lane_enable),
        .page              (page),
        .lane_locked       (lane_locked),
        .locked            (locked),
        .head_valid        (head_valid),
        .head_word         (head_word),
        .head_header       (head_header),
        .head_crc_error    (head_crc_error),
        .overflow          (overflow),
        .pop               (pop),
        .ring_valid        (ring_valid),
        .ring_half         (ring_half),
        .ring_word         (ring_word),
        .ring_crossing     (ring_crossing),
        .ring_primitives   (ring_primitives),
        .ring_missing      (ring_missing)
    );

    // ------------------------------------------------------------------------
    // Calibration and tower sum
    // ------------------------------------------------------------------------
    calibration em_calibration (
        .clk          (core_clk),
        .primitives   (ring_primitives[0]),
        .missing      (ring_missing[0]),
        .ring         ({ring_word, ring_half}),
        .lookup_data  (lut_data[63:0]),
        .pedestal     (em_pedestal),
        .thresholds   (em_thresholds),
        .noise_cuts   (em_noise_cuts),
        .energy       (em_energy),
        .saturated    (em_saturated),
        .fine_grain   (em_fine_grain),
        .missing_out  (em_missing)
    );

    calibration had_calibration (
        .clk          (core_clk),
        .primitives   (ring_primitives[1]),
        .missing      (ring_missing[1]),
        .ring         ({ring_word, ring_half}),
        .lookup_data  (lut_data[127:64]),
        .pedestal     (had_pedestal),
        .thresholds   (had_thresholds),
        .noise_cuts   (had_noise_cuts),
        .energy       (had_energy),
        .saturated    (had_saturated),
        .fine_grain   (had_fine_grain),
        .missing_out  (had_missing)
    );

    tower_sum towers (
        .clk                (core_clk),
        .rst                (rst),
        .ring_valid         (ring_valid),
        .ring_half          (ring_half),
        .ring_word          (ring_word),
        .ring_crossing      (ring_crossing),
        .em_energy          (em_energy),
        .em_saturated       (em_saturated),
        .em_fine_grain      (em_fine_grain),
        .em_missing         (em_missing),
        .had_energy         (had_energy),
        .had_saturated      (had_saturated),
        .had_fine_grain     (had_fine_grain),
        .had_missing        (had_missing),
        .had_veto_threshold (had_veto),
        .bank_write         (bank_write),
        .bank_addr          (bank_addr),
        .bank_data          (bank_data)
    );

    // ------------------------------------------------------------------------
    // Partition registers
    // ------------------------------------------------------------------------
    pair_config registers (
        .clk              (core_clk),
        .rst              (rst),
        .cfg_valid        (cfg_valid),
        .cfg_write        (cfg_write),
        .cfg_addr         (cfg_addr),
        .cfg_wdata        (cfg_wdata),
        .cfg_rvalid       (cfg_rvalid),
        .cfg_rdata        (cfg_rdata),
        .status_valid     (pair_status_valid),
        .status_crc_error ({pair_status[3], pair_status[0]}),
        .status_late      ({pair_status[4], pair_status[1]}),
        .locked           (locked),
        .overflow         (overflow),
        .em_noise_cuts    (em_noise_cuts),
        .had_noise_cuts   (had_noise_cuts),
        .em_pedestal      (em_pedestal),
        .had_pedestal     (had_pedestal),
        .em_thresholds    (em_thresholds),
        .had_thresholds   (had_thresholds),
        .page             (page),
        .lane_enable      (lane_enable),
        .had_veto         (had_veto)
    );

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------
    // Chains are stitched at scan insertion, which drives these ports.
    assign scan_out = 4'b0000;

endmodule
