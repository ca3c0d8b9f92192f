// ============================================================================
// lane_deskew.sv
// Release decision, word schedule and lookup prefetch
// ============================================================================

module lane_deskew
    import ttb_pair_pkg::*;
(
    input  logic                                    clk,
    input  logic                                    rst,

    input  logic                                    release_pulse,
    input  logic [11:0]                             release_crossing,
    output logic                                    pair_ready,
    output logic [11:0]                             pair_crossing,
    output logic                                    pair_status_valid,
    output logic [7:0]                              pair_status,
    output logic                                    lut_read,
    output logic [7:0]                              lut_addr,

    input  logic [1:0]                              lane_enable,
    input  logic [3:0]                              page,
    input  logic [1:0]                              lane_locked,
    output logic [1:0]                              locked,

    input  logic [1:0]                              head_valid,
    input  logic [1:0][63:0]                        head_word,
    input  logic [1:0]                              head_header,
    input  logic [1:0]                              head_crc_error,
    input  logic [1:0]                              overflow,
    output logic [1:0]                              pop,

    output logic                                    ring_valid,
    output logic                                    ring_half,
    output logic [2:0]                              ring_word,
    output logic [3:0]                              ring_crossing,
    output logic [1:0][1:0][8:0]                    ring_primitives,
    output logic [1:0]                              ring_missing
);

    // Data word k is due in cycle ceil(2.5 k) + 1, the CRC word in cycle 24
    function automatic logic [3:0] word_due(input logic [4:0] cycle);
        case (cycle)
            5'd4:    return 4'd1;
            5'd6:    return 4'd2;
            5'd9:    return 4'd3;
            5'd11:   return 4'd4;
            5'd14:   return 4'd5;
            5'd16:   return 4'd6;
            5'd19:   return 4'd7;
            5'd21:   return 4'd8;
            5'd24:   return 4'd9;
            default: return 4'd0;
        endcase
    endfunction

    // Ring 2k-2 is requested three cycles before word k reaches the range
    // stage, and ring 2k-1 one cycle later. The result is {request, ring}
    // for the lookup register loaded at the end of this cycle.
    function automatic logic [4:0] lookup_due(input logic [4:0] cycle);
        case (cycle)
            5'd1:    return {1'b1, 4'd0};
            5'd2:    return {1'b1, 4'd1};
            5'd3:    return {1'b1, 4'd2};
            5'd4:    return {1'b1, 4'd3};
            5'd6:    return {1'b1, 4'd4};
            5'd7:    return {1'b1, 4'd5};
            5'd8:    return {1'b1, 4'd6};
            5'd9:    return {1'b1, 4'd7};
            5'd11:   return {1'b1, 4'd8};
            5'd12:   return {1'b1, 4'd9};
            5'd13:   return {1'b1, 4'd10};
            5'd14:   return {1'b1, 4'd11};
            5'd16:   return {1'b1, 4'd12};
            5'd17:   return {1'b1, 4'd13};
            5'd18:   return {1'b1, 4'd14};
            5'd19:   return {1'b1, 4'd15};
            default: return {1'b0, 4'd0};
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Signals
    // ------------------------------------------------------------------------
    logic                  release_now;
    logic [11:0]           crossing;
    logic                  started;
    logic [5:0]            idle_cycles;
    logic                  schedule_active;
    logic [4:0]            schedule_cycle;
    logic [3:0]            page_next;
    logic [3:0]            page_current;

    logic [1:0]            reading;
    logic [1:0]            late;
    logic [1:0]            late_seen;
    logic [1:0]            locked_at_release;
    logic [1:0]            overflow_seen;
    logic [1:0]            header_seen;
    logic [1:0][11:0]      last_header;
    logic [1:0][11:0]      expected_crossing;
    logic [1:0]            last_consumed;

    logic [1:0][3:0][8:0]  read_primitives;
    logic [1:0]            read_missing;

    logic [3:0]            word_number;
    logic                  data_read;
    logic                  status_now;
    logic [4:0]            lookup_request;

    logic [1:0][11:0]      head_crossing;
    logic [1:0][11:0]      crossing_ahead;
    logic [1:0]            on_time;
    logic [1:0]            keep_header;
    logic [1:0]            word_ok;
    logic [1:0]            due;
    logic [1:0]            missed;
    logic [1:0]            dropping;
    logic [1:0]            head_settled;
    logic [1:0]            head_newer;
    logic [1:0]            drop_allowed;
    logic [1:0]            crc_error;
    logic [1:0]            late_status;
    logic [1:0]            ready_lane;
    logic [1:0]            shows_header;
    logic                  pair_ready_next;

    // ------------------------------------------------------------------------
    // Release and schedule
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (release_pulse)
            crossing <= release_crossing;

        if (rst) begin
            release_now     <= 1'b0;
            started         <= 1'b0;
            idle_cycles     <= 6'd0;
            schedule_active <= 1'b0;
            schedule_cycle  <= 5'd0;
        end else begin
            release_now <= release_pulse;

            // A grid stopped by an offset write sends no release for at
            // least 127 cycles. After 32 of them the lanes drain as after a
            // core reset, so that no stale crossing waits for the restart.
            if (release_now)
                idle_cycles <= 6'd0;
            else if (idle_cycles != IDLE_LIMIT)
                idle_cycles <= idle_cycles + 6'd1;

            if (release_now)
                started <= 1'b1;
            else if (idle_cycles == IDLE_LIMIT - 6'd1)
                started <= 1'b0;

            if (release_now) begin
                schedule_active <= 1'b1;
                schedule_cycle  <= 5'd1;
            end else if (schedule_active) begin
                schedule_cycle <= schedule_cycle + 5'd1;
                if (schedule_cycle == 5'(STATUS_CYCLE))
                    schedule_active <= 1'b0;
            end
        end
    end

    assign word_number = schedule_active ? word_due(schedule_cycle) : 4'd0;
    assign data_read   = (word_number != 4'd0) && (word_number != 4'd9);
    assign status_now  = schedule_active && (schedule_cycle == 5'(STATUS_CYCLE));

    // ------------------------------------------------------------------------
    // Lane decisions
    // ------------------------------------------------------------------------
    sync_bits #(.WIDTH(2)) lock_sync (
        .clk (clk),
        .d   (lane_locked),
        .q   (locked)
    );

    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
        assign head_crossing[lane]  = head_word[lane][55:44];
        assign crossing_ahead[lane] = head_crossing[lane] - crossing;

        // On time at release
        assign on_time[lane] = release_now && lane_enable[lane] && locked[lane] && head_valid[lane]
                             && head_header[lane] && (head_crossing[lane] == crossing);

        // Word schedule
        assign word_ok[lane] = head_valid[lane] && !head_header[lane];
        assign due[lane]     = reading[lane] && (word_number != 4'd0);
        assign missed[lane]  = due[lane] && !word_ok[lane];

        // Drop rule of a late lane. A header's number is used before its
        // CRC word arrives, so only a newer header whose number the receiver
        // found in sequence is kept for its own release. The CRC-error tag of
        // a header marks one out of sequence.
        assign dropping[lane]    = release_now ? !on_time[lane] : (late[lane] || missed[lane]);
        assign keep_header[lane] = head_header[lane] && head_newer[lane] && !head_crc_error[lane];

        // The newer test is a register, taken over a head that has stood for
        // a cycle, so a late lane drops at most every other cycle. That is
        // still faster than a lane writes, and it keeps the 12-bit compare
        // out of the pop path.
        always_ff @(posedge clk) begin
            head_newer[lane] <= (crossing_ahead[lane] != 12'd0) && !crossing_ahead[lane][11];
            if (rst)
                head_settled[lane] <= 1'b0;
            else
                head_settled[lane] <= head_valid[lane] && !pop[lane];
        end

        assign drop_allowed[lane] = head_settled[lane] && !release_now;

        assign pop[lane] = on_time[lane]
                         || (due[lane] && word_ok[lane])
                         || (dropping[lane] && drop_allowed[lane] && !keep_header[lane])
                         || (!started && !release_now && head_valid[lane]);

        assign crc_error[lane]   = due[lane] && (word_number == 4'd9) && word_ok[lane] && head_crc_error[lane];
        assign late_status[lane] = late_seen[lane] || missed[lane];

        always_ff @(posedge clk) begin
            if (rst) begin
                reading[lane]           <= 1'b0;
                late[lane]              <= 1'b0;
                late_seen[lane]         <= 1'b0;
                locked_at_release[lane] <= 1'b0;
                overflow_seen[lane]     <= 1'b0;
                header_seen[lane]       <= 1'b0;
            end else begin
                header_seen[lane]   <= shows_header[lane] || (header_seen[lane] && !release_now);
                overflow_seen[lane] <= !status_now && (overflow_seen[lane] || overflow[lane]);
                if (release_now) begin
                    reading[lane]           <= on_time[lane];
                    late[lane]              <= !on_time[lane];
                    late_seen[lane]         <= !on_time[lane];
                    locked_at_release[lane] <= locked[lane];
                end else if (missed[lane]) begin
                    reading[lane]   <= 1'b0;
                    late[lane]      <= 1'b1;
                    late_seen[lane] <= 1'b1;
                end else if (due[lane] && (word_number == 4'd9)) begin
                    reading[lane] <= 1'b0;
                end
            end
        end

        // Last header at the head, kept or dropped
        always_ff @(posedge clk) begin
            if (shows_header[lane]) begin
                last_header[lane]   <= head_crossing[lane];
                last_consumed[lane] <= on_time[lane];
            end
        end

        // Read register
        always_ff @(posedge clk) begin
            if (data_read) begin
                read_primitives[lane] <= {head_word[lane][56:48], head_word[lane][40:32],
                                          head_word[lane][24:16], head_word[lane][8:0]};
                read_missing[lane]    <= !(due[lane] && word_ok[lane]);
            end
        end

        assign ring_primitives[lane] = ring_half ? read_primitives[lane][3:2] : read_primitives[lane][1:0];
    end

    assign ring_missing = read_missing;

    always_ff @(posedge clk) begin
        if (data_read) begin
            ring_word     <= 3'(word_number - 4'd1);
            ring_crossing <= crossing[3:0];
        end

        if (rst) begin
            ring_valid <= 1'b0;
            ring_half  <= 1'b0;
        end else if (data_read) begin
            ring_valid <= 1'b1;
            ring_half  <= 1'b0;
        end else if (ring_valid && !ring_half) begin
            ring_half <= 1'b1;
        end else begin
            ring_valid <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Ready and status
    // ------------------------------------------------------------------------
    assign ready_lane   = lane_enable & locked;
    assign shows_header = head_valid & head_header;

    // The crossing of the header at the head, the one after a header that a
    // release took, or a dropped header's own, which the next release then
    // finds late so that the lane is on time from the header after it
    for (genvar lane = 0; lane < 2; lane++) begin : g_expected
        always_comb begin
            if (shows_header[lane])
                expected_crossing[lane] = head_crossing[lane];
            else if (last_consumed[lane])
                expected_crossing[lane] = last_header[lane] + 12'd1;
            else
                expected_crossing[lane] = last_header[lane];
        end
    end

    assign pair_ready_next = (ready_lane != 2'b00)
                          && (!ready_lane[0] || header_seen[0])
                          && (!ready_lane[1] || header_seen[1])
                          && ((ready_lane != 2'b11) || (expected_crossing[0] == expected_crossing[1]));

    always_ff @(posedge clk) begin
        if (rst) begin
            pair_ready        <= 1'b0;
            pair_crossing     <= 12'd0;
            pair_status_valid <= 1'b0;
            pair_status       <= 8'd0;
        end else begin
            pair_ready <= pair_ready_next;
            if (pair_ready_next)
                pair_crossing <= ready_lane[0] ? expected_crossing[0] : expected_crossing[1];

            pair_status_valid <= status_now;
            if (status_now)
                pair_status <= {overflow_seen[1] || overflow[1],
                                overflow_seen[0] || overflow[0],
                                locked_at_release[1], late_status[1], crc_error[1],
                                locked_at_release[0], late_status[0], crc_error[0]};
        end
    end

    // ------------------------------------------------------------------------
    // Lookup prefetch
    // ------------------------------------------------------------------------
    assign lookup_request = schedule_active ? lookup_due(schedule_cycle) : 5'd0;

    always_ff @(posedge clk) begin
        lut_addr <= {page_current, lookup_request[3:0]};

        if (rst) begin
            lut_read     <= 1'b0;
            page_next    <= 4'd0;
            page_current <= 4'd0;
        end else begin
            lut_read <= lookup_request[4];
            if (release_now) begin
                page_current <= page_next;
                page_next    <= page;
            end
        end
    end

endmodule
