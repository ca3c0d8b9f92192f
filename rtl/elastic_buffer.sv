// ============================================================================
// elastic_buffer.sv
// Lane-to-core elastic buffer with Gray pointers
// ============================================================================

module elastic_buffer #(
    parameter int DEPTH = 12
) (
    input  logic                               lane_clk,
    input  logic                               lane_rst,
    input  logic                               scan_en,
    input  logic                               write_valid,
    input  logic [63:0]                        write_word,
    input  logic                               write_header,
    input  logic                               write_crc_error,

    input  logic                               core_clk,
    input  logic                               core_rst,
    input  logic                               pop,
    output logic                               head_valid,
    output logic [63:0]                        head_word,
    output logic                               head_header,
    output logic                               head_crc_error,
    output logic                               overflow
);

    // ------------------------------------------------------------------------
    // Pointer code
    // ------------------------------------------------------------------------
    localparam int              WIDTH = $clog2(2 * DEPTH);
    localparam int              SPAN  = 2 * DEPTH;
    localparam int              FIRST = ((1 << WIDTH) - SPAN) / 2;
    localparam logic [WIDTH-1:0] START = WIDTH'(FIRST);
    localparam logic [WIDTH-1:0] LAST  = WIDTH'(FIRST + SPAN - 1);

    function automatic logic [WIDTH-1:0] to_gray(input logic [WIDTH-1:0] count);
        return count ^ (count >> 1);
    endfunction

    function automatic logic [WIDTH-1:0] from_gray(input logic [WIDTH-1:0] code);
        logic [WIDTH-1:0] count;
        count[WIDTH-1] = code[WIDTH-1];
        for (int i = WIDTH - 2; i >= 0; i--)
            count[i] = count[i+1] ^ code[i];
        return count;
    endfunction

    function automatic logic [WIDTH-1:0] advance(input logic [WIDTH-1:0] count);
        return (count == LAST) ? START : count + 1'b1;
    endfunction

    function automatic logic [WIDTH-1:0] distance(input logic [WIDTH-1:0] ahead, input logic [WIDTH-1:0] behind);
        logic [WIDTH:0] difference;
        difference = {1'b0, ahead} - {1'b0, behind};
        if (difference[WIDTH])
            difference = difference + (WIDTH + 1)'(SPAN);
        return difference[WIDTH-1:0];
    endfunction

    function automatic logic single_bit(input logic [WIDTH-1:0] step);
        return (step != '0) && ((step & (step - 1'b1)) == '0);
    endfunction

    // ------------------------------------------------------------------------
    // Signals
    // ------------------------------------------------------------------------
    logic [WIDTH-1:0] write_count;
    logic [WIDTH-1:0] write_gray;
    logic [DEPTH-1:0] write_select;
    logic             lane_request;
    logic             lane_acknowledge;
    logic             lane_cleared;
    logic             accepting;
    logic             overflow_toggle;

    logic [WIDTH-1:0] head_gray_lane;
    logic             core_request_lane;
    logic             core_acknowledge_lane;

    logic             lane_idle;
    logic             lane_clear;
    logic             full;
    logic             write_now;
    logic             overflow_start;
    logic [DEPTH-1:0] entry_enable;
    logic [DEPTH-1:0] entry_clk;
    logic [65:0]      entry_selected [DEPTH];

    logic [WIDTH-1:0] read_count;
    logic [WIDTH-1:0] select_count;
    logic [WIDTH-1:0] select_gray;
    logic [DEPTH-1:0] read_select;
    logic             core_request;
    logic             core_acknowledge;
    logic             core_cleared;
    logic             overflow_delayed;
    logic             overflow_reference;

    logic [WIDTH-1:0] write_gray_core;
    logic             lane_request_core;
    logic             lane_acknowledge_core;
    logic             overflow_toggle_core;

    logic             core_idle;
    logic             core_clear;
    logic             available;
    logic             advance_read;
    logic             load_head;
    logic [65:0]      selected;

    // ------------------------------------------------------------------------
    // Lane side
    // ------------------------------------------------------------------------
    // An entry is free for the writer once it is copied into the head
    // register, so the head pointer and not the read pointer goes back.
    sync_bits #(.WIDTH(WIDTH)) head_pointer_sync (
        .clk (lane_clk),
        .d   (select_gray),
        .q   (head_gray_lane)
    );

    sync_bits #(.WIDTH(2)) core_handshake_sync (
        .clk (lane_clk),
        .d   ({core_request, core_acknowledge}),
        .q   ({core_request_lane, core_acknowledge_lane})
    );

    // The far pointer is only used while every request and acknowledge is
    // low, which is when its synchronizer holds a settled value.
    assign lane_idle = !lane_rst && !lane_request && !lane_acknowledge && !core_request_lane && !core_acknowledge_lane;
    assign lane_clear = core_request_lane || (lane_request && core_acknowledge_lane);
    assign full = distance(write_count, from_gray(head_gray_lane)) >= WIDTH'(DEPTH);

    assign write_now      = write_valid && lane_idle && !full && (accepting || write_header);
    assign overflow_start = write_valid && lane_idle && full && (accepting || write_header);

    // Reset exchange
    always_ff @(posedge lane_clk) begin
        lane_acknowledge <= core_request_lane;
        lane_cleared     <= lane_request && core_acknowledge_lane;
        if (lane_rst)
            lane_request <= 1'b1;
        else if (lane_cleared)
            lane_request <= 1'b0;
    end

    // Header alignment and overflow
    always_ff @(posedge lane_clk) begin
        if (lane_rst || !lane_idle)
            accepting <= 1'b0;
        else if (write_now)
            accepting <= 1'b1;
        else if (overflow_start)
            accepting <= 1'b0;

        if (lane_rst)
            overflow_toggle <= 1'b0;
        else if (overflow_start)
            overflow_toggle <= !overflow_toggle;
    end

    // Write pointer
    always_ff @(posedge lane_clk) begin
        if (lane_clear) begin
            write_count  <= START;
            write_gray   <= to_gray(START);
            write_select <= DEPTH'(1);
        end else if (write_now) begin
            write_count  <= advance(write_count);
            write_gray   <= to_gray(advance(write_count));
            write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
        end
    end

    // The pointer checks start after the first clear, since every register
    // starts at random before it. The flags feed only the assertions.
    logic lane_checking = 1'b0;

    always @(posedge lane_clk) begin
        if (lane_clear)
            lane_checking <= 1'b1;
    end

    always_ff @(posedge lane_clk) begin
        if (lane_checking && write_now && !lane_clear)
            assert (single_bit(write_gray ^ to_gray(advance(write_count))));
    end

    // Entries
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        assign entry_enable[i] = write_now && write_select[i];

        clock_gate entry_gate (
            .clk         (lane_clk),
            .enable      (entry_enable[i]),
            .test_enable (scan_en),
            .gated_clk   (entry_clk[i])
        );

        logic [65:0] stored;

        always_ff @(posedge entry_clk[i])
            stored <= {write_crc_error, write_header, write_word};

        assign entry_selected[i] = stored & {66{read_select[i]}};
    end

    // ------------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------------
    sync_bits #(.WIDTH(WIDTH)) write_pointer_sync (
        .clk (core_clk),
        .d   (write_gray),
        .q   (write_gray_core)
    );

    sync_bits #(.WIDTH(3)) lane_handshake_sync (
        .clk (core_clk),
        .d   ({lane_request, lane_acknowledge, overflow_toggle}),
        .q   ({lane_request_core, lane_acknowledge_core, overflow_toggle_core})
    );

    assign core_idle    = !core_rst && !core_request && !core_acknowledge && !lane_request_core && !lane_acknowledge_core;
    assign core_clear   = lane_request_core || (core_request && lane_acknowledge_core);
    assign available    = core_idle && (write_gray_core != select_gray);
    assign advance_read = pop && head_valid && core_idle;
    assign load_head    = !head_valid || advance_read;

    // Reset exchange
    always_ff @(posedge core_clk) begin
        core_acknowledge <= lane_request_core;
        core_cleared     <= core_request && lane_acknowledge_core;
        if (core_rst)
            core_request <= 1'b1;
        else if (core_cleared)
            core_request <= 1'b0;
    end

    // Read and head pointers
    always_ff @(posedge core_clk) begin
        if (core_clear) begin
            read_count   <= START;
            select_count <= START;
            select_gray  <= to_gray(START);
            read_select  <= DEPTH'(1);
            head_valid   <= 1'b0;
        end else begin
            if (advance_read)
                read_count <= advance(read_count);
            if (!core_idle)
                head_valid <= 1'b0;
            else if (load_head)
                head_valid <= available;
            if (load_head && available) begin
                select_count <= advance(select_count);
                select_gray  <= to_gray(advance(select_count));
                read_select  <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
            end
        end
    end

    logic core_checking = 1'b0;

    always @(posedge core_clk) begin
        if (core_clear)
            core_checking <= 1'b1;
    end

    always_ff @(posedge core_clk) begin
        if (core_checking && load_head && available && !core_clear)
            assert (single_bit(select_gray ^ to_gray(advance(select_count))));
    end

    // Head register
    always_comb begin
        selected = '0;
        for (int i = 0; i < DEPTH; i++)
            selected = selected | entry_selected[i];
    end

    always_ff @(posedge core_clk) begin
        if (load_head)
            {head_crc_error, head_header, head_word} <= selected;
    end

    // Overflow event
    // The toggle passes one register more than the lane request, so that a
    // toggle cleared by a lane reset always arrives while the request masks it.
    always_ff @(posedge core_clk) begin
        overflow_delayed   <= overflow_toggle_core;
        overflow_reference <= overflow_delayed;
    end

    assign overflow = core_idle && (overflow_delayed != overflow_reference);

endmodule
