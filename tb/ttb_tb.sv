// ============================================================================
// ttb_tb.sv
// Self-checking top-level testbench of the tower builder
// ============================================================================

`timescale 1ns / 1ps

module ttb_tb;
    import ttb_model_pkg::*;
    import ttb_bench_pkg::*;

    // ========================================================================
    // Ports
    // ========================================================================

    logic        core_clk        = 1'b0;
    logic        core_rst_n      = 1'b0;
    logic        ring_clk        = 1'b0;
    logic        ring_rst_n      = 1'b0;
    logic        crossing_marker = 1'b0;
    logic [7:0]  ring_in         = '0;
    logic        ring_in_valid   = 1'b0;
    logic [7:0]  ring_out;
    logic        ring_out_valid;
    logic        scan_en         = 1'b0;
    logic [34:0] scan_in         = '0;
    logic [34:0] scan_out;

    logic        lane_clk   [LANES];
    logic        lane_rst_n [LANES];
    logic [63:0] lane_data  [LANES];
    logic        lane_valid [LANES];

    logic [31:0] out_data  [8];
    logic        out_valid [8];
    logic        out_start [8];

    ttb_top dut (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .lane_em0_clk    (lane_clk[0]),
        .lane_em0_rst_n  (lane_rst_n[0]),
        .lane_em0_data   (lane_data[0]),
        .lane_em0_valid  (lane_valid[0]),
        .lane_had0_clk   (lane_clk[1]),
        .lane_had0_rst_n (lane_rst_n[1]),
        .lane_had0_data  (lane_data[1]),
        .lane_had0_valid (lane_valid[1]),
        .lane_em1_clk    (lane_clk[2]),
        .lane_em1_rst_n  (lane_rst_n[2]),
        .lane_em1_data   (lane_data[2]),
        .lane_em1_valid  (lane_valid[2]),
        .lane_had1_clk   (lane_clk[3]),
        .lane_had1_rst_n (lane_rst_n[3]),
        .lane_had1_data  (lane_data[3]),
        .lane_had1_valid (lane_valid[3]),
        .lane_em2_clk    (lane_clk[4]),
        .lane_em2_rst_n  (lane_rst_n[4]),
        .lane_em2_data   (lane_data[4]),
        .lane_em2_valid  (lane_valid[4]),
        .lane_had2_clk   (lane_clk[5]),
        .lane_had2_rst_n (lane_rst_n[5]),
        .lane_had2_data  (lane_data[5]),
        .lane_had2_valid (lane_valid[5]),
        .lane_em3_clk    (lane_clk[6]),
        .lane_em3_rst_n  (lane_rst_n[6]),
        .lane_em3_data   (lane_data[6]),
        .lane_em3_valid  (lane_valid[6]),
        .lane_had3_clk   (lane_clk[7]),
        .lane_had3_rst_n (lane_rst_n[7]),
        .lane_had3_data  (lane_data[7]),
        .lane_had3_valid (lane_valid[7]),
        .lane_em4_clk    (lane_clk[8]),
        .lane_em4_rst_n  (lane_rst_n[8]),
        .lane_em4_data   (lane_data[8]),
        .lane_em4_valid  (lane_valid[8]),
        .lane_had4_clk   (lane_clk[9]),
        .lane_had4_rst_n (lane_rst_n[9]),
        .lane_had4_data  (lane_data[9]),
        .lane_had4_valid (lane_valid[9]),
        .lane_em5_clk    (lane_clk[10]),
        .lane_em5_rst_n  (lane_rst_n[10]),
        .lane_em5_data   (lane_data[10]),
        .lane_em5_valid  (lane_valid[10]),
        .lane_had5_clk   (lane_clk[11]),
        .lane_had5_rst_n (lane_rst_n[11]),
        .lane_had5_data  (lane_data[11]),
        .lane_had5_valid (lane_valid[11]),
        .lane_em6_clk    (lane_clk[12]),
        .lane_em6_rst_n  (lane_rst_n[12]),
        .lane_em6_data   (lane_data[12]),
        .lane_em6_valid  (lane_valid[12]),
        .lane_had6_clk   (lane_clk[13]),
        .lane_had6_rst_n (lane_rst_n[13]),
        .lane_had6_data  (lane_data[13]),
        .lane_had6_valid (lane_valid[13]),
        .lane_em7_clk    (lane_clk[14]),
        .lane_em7_rst_n  (lane_rst_n[14]),
        .lane_em7_data   (lane_data[14]),
        .lane_em7_valid  (lane_valid[14]),
        .lane_had7_clk   (lane_clk[15]),
        .lane_had7_rst_n (lane_rst_n[15]),
        .lane_had7_data  (lane_data[15]),
        .lane_had7_valid (lane_valid[15]),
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
        .ring_in         (ring_in),
        .ring_in_valid   (ring_in_valid),
        .ring_out        (ring_out),
        .ring_out_valid  (ring_out_valid),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    for (genvar lane = 0; lane < LANES; lane++) begin : lanes
        lane_source #(
            .LANE (lane)
        ) source (
            .rst_n (lane_rst_n[lane]),
            .clk   (lane_clk[lane]),
            .data  (lane_data[lane]),
            .valid (lane_valid[lane])
        );
    end

    // ========================================================================
    // Run options
    // ========================================================================

    string test_name = "workload";
    int    seed      = 1;

    // ========================================================================
    // Clocks
    // ========================================================================

    bit clocks_running = 1'b0;

    initial begin
        wait (clocks_running);
        forever begin
            #(period / 2.0);
            core_clk = 1'b1;
            #(period / 2.0);
            core_clk = 1'b0;
        end
    end

    initial begin
        wait (clocks_running);
        #(3.3 * period);
        forever begin
            ring_clk = 1'b1;
            #(5.0 * period);
            ring_clk = 1'b0;
            #(5.0 * period);
        end
    end

    // ========================================================================
    // Reset lengths
    // ========================================================================

    // Every reset must see four rising edges of its own clock, so that it
    // passes the three-stage reset synchronizer and acts for a cycle.
    localparam int RESET_EDGES = 4;

    int core_reset_edges = 0;
    int ring_reset_edges = 0;

    // After power-up every reset is tested alone
    bit resets_alone = 1'b0;

    function automatic void check_reset_alone();
        int low;
        low = (core_rst_n === 1'b0) + (ring_rst_n === 1'b0);
        for (int lane = 0; lane < LANES; lane++)
            low += (lane_rst_n[lane] === 1'b0);
        if (resets_alone && low > 1)
            fail($sformatf("bench: %0d resets asserted at once", low));
    endfunction

    always @(negedge core_rst_n) check_reset_alone();
    always @(negedge ring_rst_n) check_reset_alone();

    always @(negedge core_rst_n) core_reset_edges = 0;
    always @(posedge core_clk) if (core_rst_n === 1'b0) core_reset_edges++;
    always @(posedge core_rst_n)
        if (core_reset_edges < RESET_EDGES)
            fail($sformatf("bench: core reset held for %0d core clock edges", core_reset_edges));

    always @(negedge ring_rst_n) ring_reset_edges = 0;
    always @(posedge ring_clk) if (ring_rst_n === 1'b0) ring_reset_edges++;
    always @(posedge ring_rst_n)
        if (ring_reset_edges < RESET_EDGES)
            fail($sformatf("bench: ring reset held for %0d ring clock edges", ring_reset_edges));

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_reset_length
        int edges = 0;

        always @(negedge lane_rst_n[lane]) edges = 0;
        always @(negedge lane_rst_n[lane]) check_reset_alone();
        always @(posedge lane_clk[lane]) if (lane_rst_n[lane] === 1'b0) edges++;
        always @(posedge lane_rst_n[lane])
            if (edges < RESET_EDGES)
                fail($sformatf("bench: lane %0d reset held for %0d lane clock edges", lane, edges));
    end

    // ========================================================================
    // Markers and the release grid
    // ========================================================================

    // The grid releases one crossing every 25 cycles from the first marker
    // after a core reset or an offset write, marker or not
    logic [2:0] reset_stages       = '0;
    bit         grid_running       = 1'b0;
    longint     grid_origin        = 0;
    longint     settle_until       = 0;
    longint     last_release_edge  = 0;
    bit         grid_stopping      = 1'b0;
    bit         stop_open          = 1'b0;
    bit         hold_markers       = 1'b0;
    int         stop_first_record  = 0;
    int         offset_written     = 16;
    bit         markers_on         = 1'b0;
    int         marker_first_slot  = 0;
    longint     extra_markers [$];
    int         marker_slips       = 0;
    int         releases_in_grid   = 0;
    int         late_release_low   = 0;
    int         late_release_high  = 0;
    logic [7:0] ready_surely_set   = '0;
    logic [7:0] ready_surely_clear = '0;

    // Partition pair_ready as seen in its cycle 0: 1 surely ready, 0 surely
    // not, 2 either
    function automatic int pair_readiness(int pair, release_record record);
        int  state;
        int  considered;
        int  lane;
        real lead;
        state      = 1;
        considered = 0;
        if (record.drain_first)
            return 2;
        for (int side = 0; side < 2; side++) begin
            lane = 2 * pair + side;
            if (!record.settings[pair].lane_enable[side])
                continue;
            if (lane_activity[lane] != LANE_STREAM || record.slot < lane_first_slot[lane] + 2)
                continue;
            considered++;
            if (progress_override.exists(lane_slot_key(lane, record.slot)))
                state = (state == 0) ? 0 : 2;
            else if (lane_slot_mode(lane, record.slot) == SLOT_IDLE)
                return 0;
            else begin
                lead = release_lead(lane, record);
                if (lead <= late_lead(lane, record.slot))
                    return 0;
                if (lead < 9.0 || (record.drain_second && lead > CROSSING_CYCLES + 5.75))
                    state = 2;
            end
        end
        return (considered == 0) ? 0 : state;
    endfunction

    // The vote reads the heads as they stood about eight cycles before
    // partition cycle 0. A lane whose header is surely at its head by then
    // expects this crossing. Any other lane may still expect an older one,
    // the header it dropped last or the one after the last release, so a
    // partition without a surely current lane may vote for that, and the
    // lane plan must leave the current crossing the winner.
    function automatic bit restart_vote_sure(release_record record);
        int current_count;
        int stale_count;
        int first_current;
        int first_stale;
        int considered;
        int current;
        int lane;
        current_count = 0;
        stale_count   = 0;
        first_current = PAIRS;
        first_stale   = PAIRS;
        for (int pair = 0; pair < PAIRS; pair++) begin
            considered = 0;
            current    = 0;
            for (int side = 0; side < 2; side++) begin
                lane = 2 * pair + side;
                if (!record.settings[pair].lane_enable[side] || lane_activity[lane] != LANE_STREAM)
                    continue;
                considered++;
                if (lane_slot_mode(lane, record.slot) != SLOT_IDLE &&
                    !progress_override.exists(lane_slot_key(lane, record.slot)) &&
                    release_lead(lane, record) >= on_time_lead(lane, record.slot) + 9.0)
                    current++;
            end
            if (considered > 0 && current == considered) begin
                current_count++;
                if (pair < first_current)
                    first_current = pair;
            end else if (considered > 0 && current == 0) begin
                stale_count++;
                if (pair < first_stale)
                    first_stale = pair;
            end
        end
        return current_count > stale_count || (current_count == stale_count && first_current < first_stale);
    endfunction

    function automatic void grid_release(longint edge_number, bit restart);
        release_record record;
        int            readiness;
        bit            surely_late;
        bit            maybe_late;

        record              = new();
        record.marker_edge  = edge_number;
        record.release_edge = edge_number + release_offset + 2;
        record.header_edge  = edge_number + release_offset + 2 + RELEASE_TO_HEADER;
        if ((edge_number - marker_origin) % 25 != 0)
            fail($sformatf("bench: release at edge %0d is off the lane plan", edge_number));
        record.slot             = int'((edge_number - marker_origin) / 25);
        record.offset           = release_offset;
        record.epoch            = epoch;
        record.epoch_first      = !epoch_started;
        record.drain_first      = !epoch_started || restart;
        record.drain_second     = !restart && releases_in_grid == 1;
        record.previous_release = last_release_time;
        record.settings         = settings;
        record.cancelled        = core_reset_window;
        record.optional         = grid_stopping;
        record.framed           = 1'b0;
        epoch_started           = 1'b1;
        last_release_time       = edge_time(real'(record.release_edge));
        last_release_edge       = record.release_edge;
        releases.push_back(record);
        releases_in_grid = restart ? 1 : releases_in_grid + 1;
        if (restart && !record.epoch_first && !restart_vote_sure(record))
            fail($sformatf("bench: the vote at the restart on slot %0d is not settled by the lane plan", record.slot));

        // Monitored pair_ready
        surely_late = 1'b0;
        maybe_late  = 1'b0;
        for (int pair = 0; pair < PAIRS; pair++) begin
            readiness                = pair_readiness(pair, record);
            ready_surely_set[pair]   = readiness == 1;
            ready_surely_clear[pair] = readiness == 0;
            surely_late              = surely_late | (readiness == 0);
            maybe_late               = maybe_late | (readiness != 1);
        end
        late_release_low  += surely_late && !record.optional && !record.cancelled;
        late_release_high += maybe_late || record.optional;
    endfunction

    // The last release that the design made before an offset write took
    // effect is the last one whose frame came out. It is known once a later
    // release of the old grid is overdue, or once the write is done and
    // every frame of the old grid is due.
    function automatic void resolve_stop();
        longint last_made;
        bit     overdue;
        bit     pending;
        last_made = -1000;
        overdue   = 1'b0;
        pending   = 1'b0;
        foreach (releases[index]) begin
            if (releases[index].epoch != epoch || releases[index].cancelled)
                continue;
            if (!releases[index].optional || releases[index].framed) begin
                if (releases[index].release_edge > last_made)
                    last_made = releases[index].release_edge;
            end else if (index < stop_first_record)
                continue;
            else if (releases[index].header_edge + 2 < cycle)
                overdue = 1'b1;
            else
                pending = 1'b1;
        end
        if (overdue || (!grid_stopping && !pending)) begin
            stop_open      = 1'b0;
            grid_running   = 1'b0;
            settle_until   = last_made + 127;
            release_offset = offset_written;
            if (last_made > 0)
                last_release_time = edge_time(real'(last_made));
        end
    endfunction

    always @(posedge core_clk) begin
        bit marker_now;
        cycle      = cycle + 1;
        marker_now = crossing_marker && reset_stages[2];
        if (stop_open && reset_stages[2])
            resolve_stop();
        if (!reset_stages[2]) begin
            grid_running = 1'b0;
            stop_open    = 1'b0;
        end else if (!grid_running) begin
            // A grid starts only after a core reset or 127 cycles after the
            // last release, so the lanes have always drained by its first one
            if (marker_now && !stop_open && !hold_markers && cycle >= settle_until) begin
                grid_running = 1'b1;
                grid_origin  = cycle;
                grid_release(cycle, 1'b1);
            end
        end else if ((cycle - grid_origin) % 25 == 0) begin
            if (!marker_now)
                marker_slips++;
            grid_release(cycle, 1'b0);
        end else if (marker_now) begin
            marker_slips++;
        end
        reset_stages = {reset_stages[1:0], core_rst_n};
    end

    always @(negedge core_clk) begin
        longint next_edge;
        int     slot;
        bit     fire;
        next_edge = cycle + 1;
        fire      = 1'b0;
        if (markers_on && next_edge >= marker_origin && (next_edge - marker_origin) % 25 == 0) begin
            slot = int'((next_edge - marker_origin) / 25);
            if (slot >= marker_first_slot && !marker_skipped.exists(slot))
                fire = 1'b1;
        end
        foreach (extra_markers[index])
            if (extra_markers[index] == next_edge)
                fire = 1'b1;
        crossing_marker = fire;
    end

    // ========================================================================
    // Output ports
    // ========================================================================

    int            capture_index  [8];
    frame_t        capture_frame  [8];
    longint        capture_start  [8];
    release_record capture_record [8];
    bit            core_reset_window = 1'b0;
    longint        reset_quiet_from  = 0;

    initial
        for (int port = 0; port < 8; port++)
            capture_index[port] = -1;

    function automatic bit cut_allowed(int port, release_record cut);
        if (cut == null)
            return 1'b0;
        foreach (releases[index])
            if (releases[index].slot > cut.slot && releases[index].release_edge <= cycle &&
                !releases[index].cancelled && output_port(slot_number(releases[index].slot)) == port)
                return 1'b1;
        return 1'b0;
    endfunction

    task automatic sample_port(int port);
        int index;
        index = capture_index[port];
        if (core_reset_window) begin
            capture_index[port] = -1;
            if (cycle >= reset_quiet_from && (out_valid[port] || out_start[port]))
                fail($sformatf("port %0d: valid %b start %b during core reset", port, out_valid[port], out_start[port]));
            return;
        end
        // A frame may be cut without its trailer once a vote has moved the
        // crossing number onto its port
        if (index >= 0 && (!out_valid[port] || out_start[port]) && cut_allowed(port, capture_record[port])) begin
            count_cut_frame(capture_record[port]);
            index               = -1;
            capture_index[port] = -1;
        end
        if (index >= 0) begin
            if (!out_valid[port] || out_start[port]) begin
                fail($sformatf("port %0d: frame from edge %0d broken at word %0d (valid %b start %b)",
                               port, capture_start[port], index, out_valid[port], out_start[port]));
                capture_index[port] = -1;
                return;
            end
            capture_frame[port][index] = out_data[port];
            if (index == FRAME_WORDS - 1) begin
                check_frame(port, capture_record[port], capture_frame[port]);
                capture_index[port] = -1;
            end else
                capture_index[port] = index + 1;
        end else if (out_start[port]) begin
            if (!out_valid[port])
                fail($sformatf("port %0d: start without valid", port));
            capture_frame[port]    = '0;
            capture_frame[port][0] = out_data[port];
            capture_start[port]    = cycle;
            capture_index[port]    = 1;
            capture_record[port]   = claim_release(port, cycle, out_data[port]);
        end else if (out_valid[port] || out_data[port] != 32'd0) begin
            fail($sformatf("port %0d: idle port shows valid %b data %h", port, out_valid[port], out_data[port]));
        end
    endtask

    // Outputs are judged once the power-up reset has passed its synchronizer
    // and the output registers
    always @(negedge core_clk) begin
        if (clocks_running && cycle > 10) begin
            for (int port = 0; port < 8; port++)
                sample_port(port);
            if (cycle % 25 == 0)
                check_missing_frames(cycle);
        end
    end

    // ========================================================================
    // Configuration ring
    // ========================================================================

    logic [7:0]  ring_bytes   [$];
    logic [47:0] ring_packets [$];

    always @(negedge ring_clk) begin
        if (!ring_rst_n)
            ring_bytes.delete();
        else if (ring_out_valid) begin
            ring_bytes.push_back(ring_out);
            if (ring_bytes.size() == 6) begin
                ring_packets.push_back({ring_bytes[0], ring_bytes[1], ring_bytes[2],
                                        ring_bytes[3], ring_bytes[4], ring_bytes[5]});
                ring_bytes.delete();
            end
        end
    end

    // Bytes go out on falling edges; gap_before puts an idle cycle before that byte
    task automatic ring_send(logic [47:0] packet, int gap_before = -1, int byte_count = 6);
        for (int index = 0; index < byte_count; index++) begin
            if (index == gap_before) begin
                @(negedge ring_clk);
                ring_in       = '0;
                ring_in_valid = 1'b0;
            end
            @(negedge ring_clk);
            ring_in       = packet[47 - 8 * index -: 8];
            ring_in_valid = 1'b1;
        end
        @(negedge ring_clk);
        ring_in       = '0;
        ring_in_valid = 1'b0;
    endtask

    task automatic ring_wait_packet(int ring_cycles, output logic [47:0] packet, output bit received);
        int waited;
        waited = 0;
        while (ring_packets.size() == 0 && waited < ring_cycles) begin
            @(negedge ring_clk);
            waited++;
        end
        received = ring_packets.size() != 0;
        packet   = received ? ring_packets.pop_front() : '0;
    endtask

    // One request and its response; status -1 when no response came
    task automatic ring_access(input logic [15:0] address, input bit write, input logic [15:0] value,
                               output logic [15:0] result, output int status, input int gap_before = -1);
        logic [47:0] response;
        bit          received;
        ring_bytes.delete();
        ring_packets.delete();
        ring_send({8'h00, 7'd0, write, address, value}, gap_before);
        ring_wait_packet(60, response, received);
        if (!received) begin
            status = -1;
            result = '0;
            return;
        end
        status = int'(response[38:36]);
        result = response[15:0];
        if (response[47:40] != 8'h00 || !response[39] || response[35:32] != {3'd0, write} || response[31:16] != address)
            fail($sformatf("ring response %h to request %h", response, {8'h00, 7'd0, write, address, value}));
        if ((write || status != 0) && result != value)
            fail($sformatf("ring response to %h with status %0d carries %h, expected the request's %h",
                           address, status, result, value));
    endtask

    task automatic reg_write(logic [15:0] address, logic [15:0] value);
        real         start;
        logic [15:0] result;
        int          status;
        start = $realtime;
        ring_access(address, 1'b1, value, result, status);
        if (status != 0)
            fail($sformatf("write %h to %h: status %0d", value, address, status));
        else
            shadow_write(address, value, start);
    endtask

    task automatic reg_read(logic [15:0] address, output logic [15:0] value);
        int status;
        ring_access(address, 1'b0, 16'd0, value, status);
        if (status != 0)
            fail($sformatf("read of %h: status %0d", address, status));
    endtask

    task automatic reg_expect(logic [15:0] address, logic [15:0] expected, string what);
        logic [15:0] value;
        reg_read(address, value);
        if (value !== expected)
            fail($sformatf("%s (address %h) reads %h, expected %h", what, address, value, expected));
    endtask

    task automatic reg_expect_range(logic [15:0] address, int low, int high, string what);
        logic [15:0] value;
        reg_read(address, value);
        if (int'(value) < low || int'(value) > high)
            fail($sformatf("%s (address %h) reads %0d, expected %0d to %0d", what, address, value, low, high));
    endtask

    function automatic logic [15:0] pair_address(int pair, logic [7:0] offset);
        return {5'b00010, 3'(pair), offset};
    endfunction

    function automatic logic [15:0] lookup_address(int pair, int word, int part);
        return {2'b10, 3'(pair), 8'(word), 3'(part)};
    endfunction

    // Writing the release offset stops the grid; releases while the write is
    // on its way may or may not happen, and markers are ignored until 127
    // cycles after the last release
    task automatic write_release_offset(int value);
        offset_written    = value;
        stop_first_record = releases.size();
        stop_open         = grid_running;
        hold_markers      = !grid_running;
        grid_stopping     = 1'b1;
        reg_write(TOP_RELEASE_OFFSET, 16'(value));
        grid_stopping     = 1'b0;
        if (hold_markers)
            settle_until = last_release_edge + 127;
        hold_markers      = 1'b0;
        wait (!stop_open);
    endtask

    // Writing the release offset while crossings stream. The lanes keep
    // sending through the stop and the markers stay on the grid: those
    // within 127 cycles of the last release are ignored, and the next one
    // restarts the grid. The partitions drain the lanes meanwhile, so the
    // vote at the restart finds the crossing that the lanes dropped last.
    // That crossing goes out with every lane late, and each lane is on time
    // from the next header that reaches its head after the restart.
    // A damaged lane sends the crossing after the restart with bit 0 of its
    // number flipped, so that it reads as the one after it. That crossing
    // is lost on the lane, and the next one is on time with its own words.
    task automatic write_release_offset_in_traffic(int value, int damaged_lane = -1);
        int            restart;
        release_record restarted [3];
        logic [10:0]   mask;
        int            on_time;
        int            dropped;

        write_release_offset(value);
        restart = int'((settle_until - marker_origin + 24) / 25);
        $display("NOTE  release offset %0d written in traffic: last release at edge %0d, restart on slot %0d",
                 value, settle_until - 127, restart);
        if (damaged_lane >= 0) begin
            if (slot_number(restart + 1)[0])
                fail($sformatf("bench: crossing %0d after the restart is odd, so no single bit error reads %0d",
                               slot_number(restart + 1), slot_number(restart + 2)));
            damage_number(damaged_lane, restart + 1, 0);
        end

        // Frames of the restart and the two crossings after it
        wait_edge(marker_edge(restart + 2) + value + 2 + RELEASE_TO_HEADER + FRAME_WORDS + 2);
        foreach (restarted[index]) begin
            restarted[index] = null;
            foreach (releases[record])
                if (releases[record].epoch == epoch && releases[record].slot == restart + index &&
                    !releases[record].cancelled)
                    restarted[index] = releases[record];
            if (restarted[index] == null || !restarted[index].framed ||
                restarted[index].crossing !== slot_number(restart + index)) begin
                fail($sformatf("restart: no frame of crossing %0d on slot %0d", slot_number(restart + index),
                               restart + index));
                return;
            end
        end
        if (!restarted[0].drain_first || restarted[1].drain_first || restarted[2].drain_first)
            fail($sformatf("bench: slot %0d is not the first release of the restarted grid", restart));

        // Lost crossing, then the lanes current again
        on_time = 0;
        dropped = 0;
        for (int lane = 0; lane < LANES; lane++) begin
            if (!observed_progress.exists(lane_slot_key(lane, restart)) ||
                observed_progress[lane_slot_key(lane, restart)] != 0)
                fail($sformatf("restart: lane %0d not late in crossing %0d", lane, slot_number(restart)));
            mask = lane_progress_mask(restarted[1], lane, slot_number(restart + 1));
            if (mask == PROGRESS_ON_TIME)
                on_time++;
            else if (mask == PROGRESS_LATE)
                dropped++;
            if (!observed_progress.exists(lane_slot_key(lane, restart + 2)) ||
                observed_progress[lane_slot_key(lane, restart + 2)] != 10)
                fail($sformatf("restart: lane %0d not on time in crossing %0d", lane, slot_number(restart + 2)));
        end
        if (on_time == 0)
            fail("bench: no lane is surely on time in the crossing after the restart");
        $display("NOTE  restart: crossing %0d lost, crossing %0d with %0d lanes surely on time and %0d surely dropped",
                 slot_number(restart), slot_number(restart + 1), on_time, dropped);
    endtask

    // ========================================================================
    // Lookup programming
    // ========================================================================

    function automatic logic [15:0] random_entry();
        logic [9:0] gain;
        logic [5:0] offset;
        case ($urandom_range(0, 5))
            0:       gain = 10'd128;
            1:       gain = 10'd192;
            2:       gain = 10'd256;
            default: gain = 10'($urandom_range(32, 700));
        endcase
        case ($urandom_range(0, 3))
            0:       offset = 6'd0;
            1:       offset = 6'd63;
            default: offset = 6'($urandom_range(0, 63));
        endcase
        return {gain, offset};
    endfunction

    // Gains 0.5, 0.75 and 1.0 with offsets 0 and 63
    function automatic logic [15:0] matrix_entry(int pair, int ring, int part);
        logic [15:0] choices [6] = '{{10'd128, 6'd0}, {10'd128, 6'd63}, {10'd192, 6'd0},
                                     {10'd192, 6'd63}, {10'd256, 6'd0}, {10'd256, 6'd63}};
        return choices[(pair + 2 * ring + part) % 6];
    endfunction

    // Parts 0 to 6 are staged once for the chip; only parts that differ from
    // the staged ones are written again
    task automatic write_lookup_word(int pair, int word, logic [127:0] value);
        for (int part = 0; part < 7; part++)
            if (!staging_known[part] || staging[part] != value[16 * part +: 16])
                reg_write(lookup_address(pair, word, part), value[16 * part +: 16]);
        reg_write(lookup_address(pair, word, 7), value[112 +: 16]);
    endtask

    // Consecutive rings differ in one staged part and in part 7, so that a
    // page takes about 32 writes
    task automatic program_page(int pair, int page, bit matrix, int rings = RINGS);
        logic [127:0] value;
        for (int part = 0; part < 8; part++)
            value[16 * part +: 16] = matrix ? matrix_entry(pair, 0, part) : random_entry();
        for (int ring = 0; ring < rings; ring++) begin
            if (ring > 0) begin
                value[16 * ((ring - 1) % 7) +: 16] = matrix ? matrix_entry(pair, ring, (ring - 1) % 7) : random_entry();
                value[112 +: 16]                   = matrix ? matrix_entry(pair, ring, 7) : random_entry();
            end
            write_lookup_word(pair, 16 * page + ring, value);
        end
    endtask

    task automatic program_all_pages(int page, bit matrix);
        for (int pair = 0; pair < PAIRS; pair++)
            program_page(pair, page, matrix);
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    task automatic wait_edge(longint edge_number);
        while (cycle < edge_number)
            @(negedge core_clk);
    endtask

    task automatic wait_cycles(int count);
        wait_edge(cycle + count);
    endtask

    task automatic wait_until(real when);
        if (when > $realtime)
            #(when - $realtime);
    endtask

    // core_rst_n falls before edge fall_edge and rises before edge rise_edge,
    // so the first marker handled is the one sampled at rise_edge + 3
    task automatic core_reset(longint fall_edge, longint rise_edge);
        wait_edge(fall_edge - 1);
        #(0.2 * period);
        core_rst_n        = 1'b0;
        core_reset_window = 1'b1;
        reset_quiet_from  = fall_edge + 6;
        foreach (releases[index])
            if (!releases[index].framed)
                releases[index].cancelled = 1'b1;
        core_defaults();
        epoch++;
        epoch_started     = 1'b0;
        last_release_time = -1.0;
        settle_until      = 0;
        marker_slips      = 0;
        releases_in_grid  = 0;
        late_release_low  = 0;
        late_release_high = 0;
        for (int lane = 0; lane < LANES; lane++)
            clear_lane_counts(lane);
        wait_edge(rise_edge - 1);
        #(0.2 * period);
        core_rst_n = 1'b1;
        wait_edge(rise_edge + 3);
        core_reset_window = 1'b0;
    endtask

    // Outcomes that the lane resets expect, checked once the run is over,
    // and the first slot whose header each lane can write again
    int reset_lanes    [$];
    int reset_slots    [$];
    int reset_progress [$];
    int relock_lanes   [$];
    int relock_slots   [$];

    function automatic void expect_progress(int lane, int slot, int progress);
        allow_progress(lane, slot, 11'(1) << progress);
        reset_lanes.push_back(lane);
        reset_slots.push_back(slot);
        reset_progress.push_back(progress);
    endfunction

    // Crossings of a reset lane may end any way until its fourth edge has
    // come, when their outcome is known from the edges that the lane sent
    function automatic void hold_outcomes(int lane, int first_slot, int last_slot);
        for (int slot = first_slot; slot <= last_slot; slot++)
            allow_progress(lane, slot, PROGRESS_ANY);
    endfunction

    task automatic expect_reset_outcomes(int lane, int first_slot, int last_slot);
        int     last_written;
        longint clear;
        bit     settled;
        int     progress;
        string  outcomes;
        repeat (4)
            @(posedge lane_clk[lane]);
        last_written = edge_times[lane].size() - 4;
        clear        = head_edge(edge_times[lane][last_written + 3]);
        settled      = clear_of_core_edges(edge_times[lane][last_written + 3]);
        outcomes = "";
        for (int slot = first_slot; slot <= last_slot; slot++) begin
            progress = progress_around_reset(lane, slot, last_written, clear, settled);
            expect_progress(lane, slot, progress);
            outcomes = {outcomes, $sformatf(" %0d", progress)};
        end
        $display("NOTE  lane %0d reset: slots %0d to %0d expect progress%s", lane, first_slot, last_slot, outcomes);
        if (!settled)
            fail($sformatf("bench: lane %0d reset before slot %0d has no single outcome", lane, last_slot));
    endtask

    // Held until a header is sampled in the first lane cycle after the
    // reset synchronizer lets go, the first of three for relock. The lane
    // is late until then and on time from the third.
    task automatic end_lane_reset(int lane, int release_slot);
        longint header;
        wait_until(header_time(lane, release_slot) - 3.5 * lane_spacing());
        lane_rst_n[lane] = 1'b1;
        header = word_key(lane, release_slot, 0);
        repeat (4)
            @(posedge lane_clk[lane]);
        if (edge_words[lane][edge_times[lane].size() - 1] != header)
            fail($sformatf("bench: lane %0d sent no header in the first cycle after its reset", lane));
        expect_progress(lane, release_slot, 0);
        expect_progress(lane, release_slot + 1, 0);
        relock_lanes.push_back(lane);
        relock_slots.push_back(release_slot);
    endtask

    // Assert half a word after a word of one slot, and release before the
    // header of release_slot
    task automatic lane_reset(int lane, int slot, int word, int release_slot);
        hold_outcomes(lane, slot - 2, release_slot - 1);
        wait_until(header_time(lane, slot) + (word + 0.5) * lane_spacing());
        lane_rst_n[lane] = 1'b0;
        expect_reset_outcomes(lane, slot - 2, release_slot - 1);
        end_lane_reset(lane, release_slot);
    endtask

    // Reset held for the shortest time allowed, four lane clock edges and
    // half a cycle, from half a word after a word of one slot; the lane
    // relocks on the headers after it. Edges are counted, because the lane
    // cycle before a header can be stretched and a fixed four cycles may
    // then hold only three edges.
    task automatic short_lane_reset(int lane, int slot, int word);
        hold_outcomes(lane, slot - 2, slot + 1);
        wait_until(header_time(lane, slot) + (word + 0.5) * lane_spacing());
        lane_rst_n[lane] = 1'b0;
        expect_reset_outcomes(lane, slot - 2, slot + 1);
        #(0.5 * lane_spacing());
        lane_rst_n[lane] = 1'b1;
        relock_lanes.push_back(lane);
        relock_slots.push_back(slot + 2);
    endtask

    // Every crossing expected around a reset came out as expected, and each
    // lane was on time from the first header with a true number that it
    // wrote again
    function automatic void check_reset_outcomes();
        longint key;
        int     lane;
        int     slot;
        foreach (reset_lanes[index]) begin
            key = lane_slot_key(reset_lanes[index], reset_slots[index]);
            if (!observed_progress.exists(key) || observed_progress[key] != reset_progress[index])
                fail($sformatf("lane %0d reset: slot %0d not seen with progress %0d", reset_lanes[index],
                               reset_slots[index], reset_progress[index]));
        end
        foreach (relock_lanes[index]) begin
            lane = relock_lanes[index];
            slot = relock_slots[index];
            while (slot < relock_slots[index] + 8 &&
                   (!slot_written(lane, slot) || lane_slot_mode(lane, slot) == SLOT_BAD_NUMBER))
                slot++;
            key = lane_slot_key(lane, slot);
            if (!observed_progress.exists(key) || observed_progress[key] != 10)
                fail($sformatf("lane %0d reset: not on time on slot %0d after relock", lane, slot));
        end
    endfunction

    // Lane reset while a crossing is read from a buffer that already holds
    // all of it and the header of the next. A lead of 32.25 cycles, within
    // the absorbed skew, fills the buffer that far. Only the crossing in
    // progress shows whether the buffer was emptied, because the lock flag
    // falls on the same lane edge as the clear request and passes as many
    // core flops, so every later crossing is late in any case.
    localparam real BUFFERED_LEAD     = 32.25;
    localparam int  BUFFERED_PROGRESS = 5;

    function automatic void plan_buffered_reset(int lane, int slot);
        for (int other = slot; other <= slot + 5; other++)
            lead_override[lane_slot_key(lane, other)] = BUFFERED_LEAD;
        if (BUFFERED_LEAD > on_time_lead(lane, slot) + ABSORBED_SKEW)
            fail("bench: the buffered lane reset leads by more than the buffer absorbs");
        hold_outcomes(lane, slot, slot + 2);
        allow_progress(lane, slot + 5, PROGRESS_ON_TIME);
    endfunction

    // The lead puts every lane edge a quarter cycle away from a core edge,
    // and the reset falls half a lane cycle after one, 1.5 cycles after
    // cycle 0 begins. The third stage of the reset synchronizer is set on the
    // third lane edge after it, and the lane request rises on the fourth, at
    // 10.25 cycles. The request passes two core flops, and the head is empty
    // from cycle 13. Word 4 is read in cycle 11 and word 5 is due in cycle
    // 14, so the crossing is late from word 5 for a clear in any of cycles 12
    // to 14, one cycle either way. The release lets the lane lock on the
    // header of slot + 5, as in lane_reset.
    task automatic buffered_lane_reset(int lane, int slot);
        wait_until(edge_time(real'(cycle0_edge(slot))) + 1.5 * period);
        lane_rst_n[lane] = 1'b0;
        expect_reset_outcomes(lane, slot, slot + 2);
        if (reset_progress[reset_progress.size() - 3] != BUFFERED_PROGRESS)
            fail($sformatf("bench: the buffered lane reset expects progress %0d, not %0d",
                           reset_progress[reset_progress.size() - 3], BUFFERED_PROGRESS));
        end_lane_reset(lane, slot + 3);
    endtask

    task automatic ring_reset(int ring_cycles);
        @(posedge ring_clk);
        #(2.0 * period);
        ring_rst_n = 1'b0;
        repeat (ring_cycles)
            @(posedge ring_clk);
        #(2.0 * period);
        ring_rst_n = 1'b1;
    endtask

    // ========================================================================
    // Traffic
    // ========================================================================

    // A lane cannot move ahead by more than seven cycles a crossing, because
    // it sends ten words in the time left; slots before a rise are raised.
    function automatic void smooth_leads(int last_slot);
        for (int lane = 0; lane < LANES; lane++)
            for (int slot = last_slot; slot > -3; slot--)
                if (slot_lead(lane, slot) - slot_lead(lane, slot - 1) > 7.0)
                    lead_override[lane_slot_key(lane, slot - 1)] = slot_lead(lane, slot) - 7.0;
    endfunction

    // Lanes start in mid-crossing, three slots ahead of the first marker, so
    // that they hunt and the header of the first released crossing is the
    // third one they see and the first one written
    task automatic start_traffic(int last_slot);
        marker_origin     = cycle + 260;
        schedule_offset   = release_offset;
        stream_last_slot  = last_slot;
        marker_first_slot = 0;
        smooth_leads(last_slot + 1);
        for (int lane = 0; lane < LANES; lane++) begin
            lane_first_slot[lane] = -3;
            lane_first_word[lane] = $urandom_range(1, 9);
            lane_activity[lane]   = LANE_STREAM;
        end
        markers_on = 1'b1;
    endtask

    // Around a vote only one partition is surely ready: its lanes are early,
    // the others' headers reach their heads after the vote is sampled
    function automatic void single_voter(int voter, int first_slot, int last_slot);
        real lead;
        for (int lane = 0; lane < LANES; lane++) begin
            lead = (lane / 2 == voter) ? 18.0 + lane % 2 : 8.5 + 0.1 * (lane % 8);
            for (int slot = first_slot; slot <= last_slot; slot++)
                lead_override[lane_slot_key(lane, slot)] = lead;
            ramp_after(lane, last_slot, lead);
        end
    endfunction

    task automatic wait_slot(int slot);
        wait_edge(marker_edge(slot));
    endtask

    // After the last crossing with data, the offset write stops the grid and
    // the frames already released drain
    task automatic stop_traffic();
        wait_slot(stream_last_slot + 1);
        markers_on = 1'b0;
        write_release_offset(release_offset);
        wait_edge(last_release_edge + RELEASE_TO_HEADER + FRAME_WORDS + 4);
        for (int lane = 0; lane < LANES; lane++)
            lane_activity[lane] = LANE_OFF;
        check_missing_frames(cycle);
    endtask

    // Stop the grid in a pause and start it again at restart_slot; the lanes
    // are idle in between
    task automatic stop_grid_until(int restart_slot);
        int first_idle;
        first_idle = int'((cycle - marker_origin) / 25) + 1;
        pause_slots(first_idle, restart_slot - first_idle);
        for (int slot = first_idle; slot < restart_slot; slot++)
            marker_skipped[slot] = 1'b1;
        write_release_offset(release_offset);
    endtask

    function automatic void spread_leads(real low, real high);
        int order [LANES];
        for (int lane = 0; lane < LANES; lane++)
            order[lane] = lane;
        order.shuffle();
        for (int lane = 0; lane < LANES; lane++)
            lane_lead[lane] = low + (high - low) * real'(order[lane]) / real'(LANES - 1);
    endfunction

    function automatic void random_leads(real low, real high);
        for (int lane = 0; lane < LANES; lane++)
            lane_lead[lane] = low + (high - low) * real'($urandom_range(0, 1000)) / 1000.0;
    endfunction

    // Partition 0 keeps both lanes early, so that it is surely ready at every
    // vote, which is taken from registers about five cycles old
    function automatic void keep_voter_ready(real low);
        for (int lane = 0; lane < 2; lane++)
            if (lane_lead[lane] < low)
                lane_lead[lane] = low + 0.5 * lane;
    endfunction

    // ========================================================================
    // Register checks
    // ========================================================================

    task automatic check_pair_counters(int pair, bit locked);
        reg_expect(pair_address(pair, PAIR_EM_CRC), 16'(crc_count[2 * pair]), $sformatf("pair %0d em_crc_errors", pair));
        reg_expect(pair_address(pair, PAIR_HAD_CRC), 16'(crc_count[2 * pair + 1]), $sformatf("pair %0d had_crc_errors", pair));
        reg_expect(pair_address(pair, PAIR_EM_LATE), 16'(late_count[2 * pair]), $sformatf("pair %0d em_late", pair));
        reg_expect(pair_address(pair, PAIR_HAD_LATE), 16'(late_count[2 * pair + 1]), $sformatf("pair %0d had_late", pair));
        reg_expect(pair_address(pair, PAIR_LANE_STATE), {14'd0, locked, locked}, $sformatf("pair %0d lane_state", pair));
    endtask

    task automatic check_all_counters();
        for (int pair = 0; pair < PAIRS; pair++)
            check_pair_counters(pair, 1'b1);
    endtask

    // Top status while crossings still run
    task automatic check_running_status();
        logic [15:0] value;
        int          first_slot;
        reg_expect(TOP_SYNC_STATUS, 16'h0003, "sync_status");
        reg_expect(TOP_MARKER_SLIPS, 16'(marker_slips), "marker_slips");
        first_slot = int'((cycle - marker_origin) / 25) - 2;
        reg_read(TOP_CROSSING, value);
        if (value[15:12] != 4'd0 || int'(value[11:0]) < int'(slot_number(first_slot)) ||
            int'(value[11:0]) > int'(slot_number(int'((cycle - marker_origin) / 25))))
            fail($sformatf("crossing register reads %h while slot %0d runs", value, first_slot + 2));
    endtask

    // Monitors once the grid has stopped
    task automatic check_stopped_status();
        logic [15:0] value;
        reg_expect(TOP_SYNC_STATUS, 16'h0000, "sync_status with the grid stopped");
        reg_expect_range(TOP_LATE_RELEASES, late_release_low, late_release_high, "late_releases");
        reg_read(TOP_READY_MASK, value);
        if ((value[7:0] & ready_surely_clear) != 8'd0 || (~value[7:0] & ready_surely_set) != 8'd0 || value[15:8] != 8'd0)
            fail($sformatf("ready_mask %h, expected set %h and clear %h", value, ready_surely_set, ready_surely_clear));
    endtask

    // Settings that calibration uses, written to the shadow through the ring
    task automatic write_pair_settings(int pair, pair_settings_t value, int cut_rings);
        for (int ring = 0; ring < cut_rings; ring++)
            reg_write(pair_address(pair, PAIR_NOISE_CUT + 8'(ring)), value.noise_cut[ring]);
        reg_write(pair_address(pair, PAIR_PEDESTAL), value.pedestal);
        reg_write(pair_address(pair, PAIR_EM_THR_LO), value.em_thr_lo);
        reg_write(pair_address(pair, PAIR_THR_MID), value.thr_mid);
        reg_write(pair_address(pair, PAIR_HAD_THR_HI), value.had_thr_hi);
        reg_write(pair_address(pair, PAIR_HAD_VETO), {8'd0, value.had_veto});
    endtask

    function automatic pair_settings_t random_settings(int cut_rings);
        pair_settings_t value;
        logic [7:0]     low;
        logic [7:0]     middle;
        value = default_settings();
        for (int ring = 0; ring < cut_rings; ring++)
            value.noise_cut[ring] = {8'($urandom_range(0, 20)), 8'($urandom_range(0, 20))};
        value.pedestal = {8'($urandom_range(4, 12)), 8'($urandom_range(4, 12))};
        for (int side = 0; side < 2; side++) begin
            low    = 8'($urandom_range(8, 40));
            middle = 8'($urandom_range(41, 120));
            if (side == 0) begin
                value.em_thr_lo    = {middle, low};
                value.thr_mid[7:0] = 8'($urandom_range(121, 230));
            end else begin
                value.thr_mid[15:8] = low;
                value.had_thr_hi    = {8'($urandom_range(121, 230)), middle};
            end
        end
        value.had_veto = 8'($urandom_range(5, 120));
        return value;
    endfunction

    // ========================================================================
    // Start and finish
    // ========================================================================

    task automatic power_up();
        core_defaults();
        for (int lane = 0; lane < LANES; lane++) begin
            lane_rst_n[lane]      = 1'b0;
            lane_activity[lane]   = LANE_IDLE;
            lane_lead[lane]       = 14.0;
            lane_first_slot[lane] = 0;
            clear_lane_counts(lane);
        end
        clocks_running = 1'b1;
        wait_cycles(60);
        #(0.3 * period);
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        for (int lane = 0; lane < LANES; lane++) begin
            #(0.1 * period);
            lane_rst_n[lane] = 1'b1;
        end
        wait_cycles(20);
        for (int lane = 0; lane < LANES; lane++)
            lane_activity[lane] = LANE_OFF;
        resets_alone = 1'b1;
    endtask

    task automatic finish_run();
        $display("SUMMARY %s: %0d frames checked, %0d partition results resolved from an either-or case",
                 test_name, frames_checked, ambiguous_lanes);
        if (frames_checked == 0 && test_name != "config")
            fail("no frame was checked");
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
        $finish;
    endtask

    // ========================================================================
    // Sustained workload
    // ========================================================================

    task automatic run_workload();
        int  last_slot = 96;
        int  spacing;
        int  first_start;
        int  last_start;
        int  count;
        real start_ns;
        real end_ns;

        // Configuration through the ring
        for (int pair = 0; pair < PAIRS; pair++)
            write_pair_settings(pair, random_settings(16), 16);
        program_all_pages(0, 1'b0);

        // Lanes skewed over the absorbed range, partition 3 at the release
        // edge and lane 12 at the absorbed limit
        spread_leads(7.3, 7.3 + ABSORBED_SKEW);
        keep_voter_ready(17.0);
        lane_lead[6]  = 7.8;
        lane_lead[7]  = 7.3;
        lane_lead[12] = 7.3 + ABSORBED_SKEW;
        number_origin = 1 + 8 * $urandom_range(20, 200);

        // A bad framing byte on the earliest lane loses that crossing only.
        // The next header is sampled about 12 cycles before cycle 0 of the
        // lost crossing, so it stands at the head at that release and must
        // be kept for its own.
        slot_mode[lane_slot_key(12, 55)] = SLOT_BAD_HEADER;

        // A marker off the grid and a grid period without one are each a
        // slip, and the grid releases on its own. A marker moved off its
        // phase is both. A write of any value clears the count.
        marker_skipped[40] = 1'b1;
        marker_skipped[84] = 1'b1;

        // One bit error in a header's crossing number, upward by 32 and by
        // one (the number of an odd slot is even): that crossing is late on
        // the lane and the next one on time
        damage_number(5, 45, 5);
        damage_number(10, 61, 0);

        // In partition 0: a header reading one ahead at its own release, and
        // each lane late at every release for six slots with one header
        // reading one ahead, which must not be taken at the next release
        damage_number(1, 47, 0);
        for (int lane = 0; lane < 2; lane++) begin
            for (int slot = 60 + 10 * lane; slot <= 65 + 10 * lane; slot++)
                lead_override[lane_slot_key(lane, slot)] = 3.0;
            ramp_after(lane, 65 + 10 * lane, 3.0);
            damage_number(lane, 63 + 10 * lane, 0);
        end
        start_traffic(last_slot);
        extra_markers.push_back(marker_edge(30) + 11);
        extra_markers.push_back(marker_edge(84) + 6);
        start_ns = $realtime;
        wait_slot(31);
        reg_expect(TOP_MARKER_SLIPS, 16'd1, "marker_slips after a marker off the grid");
        wait_slot(50);
        check_running_status();
        reg_write(TOP_MARKER_SLIPS, 16'h5A5A);
        marker_slips = 0;
        if (cycle >= marker_edge(84))
            fail("bench: the slip count was cleared too late");
        wait_slot(86);
        reg_expect(TOP_MARKER_SLIPS, 16'd2, "marker_slips after a moved marker");
        wait_edge(marker_edge(last_slot) + release_offset + 2 + RELEASE_TO_HEADER + FRAME_WORDS);
        end_ns = $realtime;
        stop_traffic();
        $display("FIGURE traffic_start_ns %0d", int'(start_ns));
        $display("FIGURE traffic_end_ns %0d", int'(end_ns));

        // Throughput over the crossings with data, and latency
        count = 0;
        first_start = 0;
        last_start  = 0;
        for (int index = 1; index < frame_start_edges.size(); index++) begin
            if (frame_start_edges[index] > int'(marker_edge(last_slot) + release_offset + 2 + RELEASE_TO_HEADER))
                break;
            spacing = frame_start_edges[index] - frame_start_edges[index - 1];
            if (spacing != CROSSING_CYCLES)
                fail($sformatf("frame starts %0d cycles apart", spacing));
            if (count == 0)
                first_start = frame_start_edges[index - 1];
            last_start = frame_start_edges[index];
            count++;
        end
        if (count < 64)
            fail($sformatf("only %0d consecutive crossings in the workload", count));
        else if ((last_start - first_start) % count == 0)
            $display("FIGURE cycles_per_crossing %0d", (last_start - first_start) / count);
        else
            $display("FIGURE cycles_per_crossing %0.2f", real'(last_start - first_start) / real'(count));
        $display("FIGURE release_to_bank_cycles %0d", worst_latency);

        check_all_counters();
        check_stopped_status();
    endtask

    // ========================================================================
    // Hand-off skew and page switch
    // ========================================================================

    task automatic run_handoff();
        int order [LANES];

        for (int pair = 0; pair < PAIRS; pair++)
            write_pair_settings(pair, random_settings(4), 4);
        program_all_pages(0, 1'b0);
        program_page(0, 1, 1'b0);
        program_page(5, 1, 1'b0);

        // Zero skew first, then the full absorbed skew from slot 60, set
        // while the grid is stopped, and zero skew again from slot 96
        for (int lane = 0; lane < LANES; lane++)
            lane_lead[lane] = 18.0;
        for (int lane = 0; lane < LANES; lane++)
            order[lane] = lane;
        order.shuffle();
        for (int lane = 0; lane < LANES; lane++) begin
            real lead;
            lead = 7.3 + ABSORBED_SKEW * real'(order[lane]) / real'(LANES - 1);
            if (lane < 2 && lead < 17.0)
                lead = 17.0 + lane;
            for (int slot = 60; slot <= 95; slot++)
                lead_override[lane_slot_key(lane, slot)] = lead;
        end
        number_origin = 1 + 8 * $urandom_range(20, 200);

        start_traffic(120);

        // Page written with the grid stopped: the first release after the
        // restart finds every lane late, and the second uses the new page
        wait_slot(12);
        stop_grid_until(40);
        reg_write(pair_address(0, PAIR_PAGE), 16'd1);
        if ($realtime > edge_time(real'(marker_edge(40))))
            fail("bench: page write overran the stopped grid");

        // Page written while crossings run
        wait_slot(46);
        reg_write(pair_address(5, PAIR_PAGE), 16'd1);

        // The same at full skew
        wait_slot(54);
        stop_grid_until(82);
        reg_write(pair_address(0, PAIR_PAGE), 16'd0);
        if ($realtime > edge_time(real'(marker_edge(82))))
            fail("bench: page write overran the stopped grid");
        wait_slot(88);
        reg_write(pair_address(5, PAIR_PAGE), 16'd0);

        // Offset rewritten with its own value while the lanes send, and a
        // damaged number on lane 0 just after the restart
        wait_slot(98);
        write_release_offset_in_traffic(16, 0);

        stop_traffic();
        check_all_counters();
    endtask

    // ========================================================================
    // Page writes at every phase of a crossing
    // ========================================================================

    // The page that a crossing uses is the one latched at the previous
    // release, so no crossing mixes pages (specification 4.7). Pages 0 and 1
    // of partitions 0 and 1 hold different random lookups, and the lanes send
    // on time in every crossing. The page registers of these partitions are
    // toggled in turn between 0 and 1 by 25 writes that start 0 to 24 core
    // cycles after a marker, 11 slots (275 cycles) apart. The ring clock is ten core
    // cycles and a crossing 25, so the writes are performed at five phases of
    // the crossing, five cycles apart, which fall among the lookup reads of
    // cycles 1 to 19 and after them. check_frame takes each crossing on one
    // page only: the old or the new one where the previous release fell
    // between the write's request and its response, the new one after that.
    task automatic run_page_phase();
        localparam int WRITES     = 25;
        localparam int SPACING    = 11;
        localparam int FIRST_SLOT = 4;
        localparam int SWITCHED   = 2;
        bit [SWITCHED-1:0] on_page_1;

        program_all_pages(0, 1'b0);
        for (int pair = 0; pair < SWITCHED; pair++)
            program_page(pair, 1, 1'b0);
        for (int lane = 0; lane < LANES; lane++)
            lane_lead[lane] = 17.0 + 0.1 * lane;
        number_origin = 1 + 8 * $urandom_range(20, 200);

        start_traffic(FIRST_SLOT + SPACING * WRITES + 2);
        on_page_1 = '0;
        for (int index = 0; index < WRITES; index++) begin
            int     pair;
            longint start;
            pair  = index % SWITCHED;
            start = marker_edge(FIRST_SLOT + SPACING * index) + longint'(index);
            if (cycle > start)
                fail($sformatf("bench: page write %0d could not start at edge %0d", index, start));
            wait_edge(start);
            on_page_1[pair] = !on_page_1[pair];
            reg_write(pair_address(pair, PAIR_PAGE), 16'(on_page_1[pair]));
        end
        stop_traffic();
        check_all_counters();
    endtask

    // ========================================================================
    // Phase sweep of the slowest lane around the release edge
    // ========================================================================

    task automatic run_phase();
        int lane;

        program_all_pages(0, 1'b0);
        random_leads(12.0, 20.0);
        number_origin = 1 + 8 * $urandom_range(20, 200);
        single_voter(1, -3, 1);

        // One lane of each partition moves 0.1 cycle per crossing, late then back
        for (int pair = 0; pair < PAIRS; pair++) begin
            lane = 2 * pair + (pair % 2);
            for (int step = 0; step < 80; step++) begin
                lead_override[lane_slot_key(lane, 2 + step)]  = 11.0 - 0.1 * step + 0.0125 * pair;
                lead_override[lane_slot_key(lane, 82 + step)] = 3.0 + 0.1 * step + 0.0125 * pair;
            end
        end

        start_traffic(165);
        stop_traffic();
        check_all_counters();

        // Where the late flag switched for each swept lane
        for (int pair = 0; pair < PAIRS; pair++) begin
            real    latest_late   = -100.0;
            real    earliest_kept = 100.0;
            longint key;
            lane = 2 * pair + (pair % 2);
            for (int slot = 2; slot < 162; slot++) begin
                key = lane_slot_key(lane, slot);
                if (!observed_progress.exists(key))
                    continue;
                if (observed_progress[key] == 10 && slot_lead(lane, slot) < earliest_kept)
                    earliest_kept = slot_lead(lane, slot);
                if (observed_progress[key] == 0 && slot_lead(lane, slot) > latest_late)
                    latest_late = slot_lead(lane, slot);
            end
            $display("NOTE  lane %0d: on time down to a lead of %0.4f cycles, late from %0.4f cycles",
                     lane, earliest_kept, latest_late);
        end
    endtask

    // ========================================================================
    // Lane resets, late once, stopped lane clock
    // ========================================================================

    // The clock stops after words_sent words of a slot and stays stopped at
    // least until that crossing's read window is over; the framing model then
    // finds the bad headers and the relock
    task automatic stop_lane_clock(int lane, int slot, int words_sent, int words_lost);
        real         from;
        real         to;
        logic [10:0] partial;

        from = header_time(lane, slot) + (words_sent - 0.5) * lane_spacing();
        while (from + (words_lost + 0.5) * lane_spacing() < edge_time(real'(cycle0_edge(slot) + 27)) ||
               words_lost % LANE_WORDS == 0)
            words_lost++;
        to = from + (words_lost + 0.5) * lane_spacing();
        stop_lane.push_back(real'(lane));
        stop_from.push_back(from);
        stop_to.push_back(to);

        // The last two words sampled may still be in the input registers
        partial = '0;
        for (int value = words_sent - 2; value <= words_sent; value++)
            partial[value] = 1'b1;
        allow_progress(lane, slot, partial);
    endtask

    // Lead of each lane around its reset, a quarter cycle off the core
    // edges, so that the resets end the crossing in progress, or the one
    // before it, at different words
    localparam real RESET_LEADS [LANES] = '{14.25, 10.25, 12.25, 11.75, 13.75, 19.75, 14.25, 29.75,
                                            15.75, 15.75, 32.25, 27.25, 32.25, 13.75, 29.75, 22.25};

    function automatic void reset_window(int lane, int first_slot, int last_slot, real lead);
        for (int slot = first_slot; slot <= last_slot; slot++)
            lead_override[lane_slot_key(lane, slot)] = lead;
        ramp_after(lane, last_slot, lead);
    endfunction

    task automatic run_lane_reset();
        int first;

        program_all_pages(0, 1'b0);
        random_leads(10.0, 20.0);
        keep_voter_ready(17.0);
        number_origin = 1 + 8 * $urandom_range(20, 200);

        // Lane 4 is reset in slot 24 and relocks on the headers of slots 26
        // to 28. The first header written has bit 5 of its number flipped,
        // and that bit is made clear first so that the number reads 32
        // crossings ahead. Slot 28 is lost and slot 29 is on time.
        if (slot_number(28)[5])
            number_origin += 32;
        damage_number(4, 28, 5);

        // Leads around each lane's reset and the short resets
        for (int lane = 0; lane < LANES; lane++) begin
            first = 4 + 5 * lane;
            reset_window(lane, first - 3, first + 4, RESET_LEADS[lane]);
        end
        reset_window(3, 45, 51, 11.75);
        reset_window(3, 53, 59, 19.75);
        reset_window(3, 60, 65, 16.25);
        reset_window(10, 69, 75, 20.25);

        // Late once, by a little and by a lot
        late_once(3, 86, 3.0);
        late_once(12, 88, 5.5);

        // Bad headers in lock lose their crossing only, one or two in a row;
        // a bad header while lane 1 verifies after its reset sends it back
        // to hunting
        for (int lane = 0; lane < LANES; lane++) begin
            slot_mode[lane_slot_key(lane, (lane % 2 == 0) ? 90 : 92)] = SLOT_BAD_HEADER;
            if (lane % 2 == 1)
                slot_mode[lane_slot_key(lane, 93)] = SLOT_BAD_HEADER;
        end
        slot_mode[lane_slot_key(1, 12)] = SLOT_BAD_HEADER;

        // A CRC error on every lane, so that every counter has counted
        // before it is cleared
        for (int lane = 0; lane < LANES; lane++)
            slot_mode[lane_slot_key(lane, 84)] = SLOT_BAD_CRC;

        // Both lanes of partition 3 move ahead of what their buffers absorb,
        // overflow and come back. An overflow drops the rest of its crossing,
        // so the next header can stand at the head where a data word is due,
        // and that word and the rest of the crossing must read as missing.
        for (int lane = 6; lane < 8; lane++) begin
            for (int step = 1; step <= 7; step++)
                lead_override[lane_slot_key(lane, 119 + step)] = lane_lead[lane] + 8.0 * ((step <= 5) ? step : 5);
            for (int slot = 119; slot <= 130; slot++)
                allow_progress(lane, slot, PROGRESS_ANY);
        end

        // Lane 7 relocks after its reset on the headers of slots 41 to 43.
        // The third comes 36 cycles ahead of its cycle 0, so the lane is
        // locked by cycle 0 of slot 42, whose crossing was never written and
        // must stay late.
        lead_override[lane_slot_key(7, 43)] = ABSORBED_SKEW + 6.0;

        // Lane 3 reset in mid-read with a full buffer
        plan_buffered_reset(3, 118);

        start_traffic(134);

        // Resets of the shortest length at several points of a crossing
        fork
            begin
                wait_slot(47);
                short_lane_reset(3, 48, 2);
                wait_slot(55);
                short_lane_reset(3, 56, 7);
                wait_slot(61);
                short_lane_reset(3, 62, 5);
                wait_slot(71);
                short_lane_reset(10, 72, 0);
            end
        join_none

        // Every lane clock stops once in mid-crossing, EM lanes first
        for (int lane = 0; lane < LANES; lane++)
            stop_lane_clock(lane, (lane % 2 == 0) ? 98 : 108, 2 + lane % 7, 13 + lane % 5);

        // Each lane reset alone, at a different word of the crossing
        for (int lane = 0; lane < LANES; lane++) begin
            first = 4 + 5 * lane;
            wait_slot(first - 1);
            lane_reset(lane, first, (3 * lane) % 10, first + 2);
        end
        buffered_lane_reset(3, 118);

        stop_traffic();
        check_reset_outcomes();
        for (int pair = 0; pair < PAIRS; pair++)
            if (pair != 3)
                check_pair_counters(pair, 1'b1);

        // Overflow seen, kept through reads, cleared by a write like the counters
        reg_expect(pair_address(3, PAIR_EM_CRC), 16'(crc_count[6]), "pair 3 em_crc_errors");
        reg_expect(pair_address(3, PAIR_HAD_CRC), 16'(crc_count[7]), "pair 3 had_crc_errors");
        reg_expect(pair_address(3, PAIR_EM_LATE), 16'(late_count[6]), "pair 3 em_late");
        reg_expect(pair_address(3, PAIR_HAD_LATE), 16'(late_count[7]), "pair 3 had_late");
        reg_expect(pair_address(3, PAIR_LANE_STATE), 16'h000F, "pair 3 lane_state after overflow");
        reg_expect(pair_address(3, PAIR_LANE_STATE), 16'h000F, "pair 3 lane_state read again");
        reg_write(pair_address(3, PAIR_LANE_STATE), 16'hFFFF);
        reg_expect(pair_address(3, PAIR_LANE_STATE), 16'h0003, "pair 3 lane_state after a write");

        // Each counter cleared by a write of its own
        for (int pair = 0; pair < PAIRS; pair++)
            for (int counter = 0; counter < 4; counter++) begin
                reg_write(pair_address(pair, PAIR_EM_CRC + 8'(counter)), 16'(pair + counter));
                reg_expect(pair_address(pair, PAIR_EM_CRC + 8'(counter)), 16'd0,
                           $sformatf("pair %0d counter %0d after a write", pair, counter));
            end
    endtask

    // Every lane sends every crossing with one bit of its CRC word inverted
    // (specification 3.2), from the first one after its reset, and lane
    // had4 again after a lane reset in traffic. The lanes are on time at
    // every release but the first one and had4's after its relock, so each
    // receiver keeps its sequence by the follow rules alone, and every CRC
    // error is reported and counted. After three silent crossings every
    // lane counts from a new number: the first header after the jump is out
    // of sequence and that crossing is lost, and the next one is in
    // sequence only because it follows the number of the header before it
    // (specification 3.3), so every lane is on time again from it.
    task automatic run_crc_every_crossing();
        localparam int BAD_LANE  = 9;
        localparam int LAST_SLOT = 46;
        localparam int REVOTE    = 32;

        program_all_pages(0, 1'b0);
        random_leads(10.0, 20.0);
        keep_voter_ready(17.0);
        number_origin = 1 + 8 * $urandom_range(20, 200);
        for (int lane = 0; lane < LANES; lane++)
            for (int slot = -3; slot <= LAST_SLOT + 2; slot++)
                slot_mode[lane_slot_key(lane, slot)] = SLOT_BAD_CRC;
        reset_window(BAD_LANE, 21, 27, RESET_LEADS[BAD_LANE]);

        // The jump, as the first one of run_core_reset
        pause_slots(REVOTE, 3);
        renumber_slot.push_back(REVOTE + 3);
        renumber_value.push_back(int'(slot_number(REVOTE)) + 8 * 37);
        for (int lane = 0; lane < LANES; lane++)
            allow_progress(lane, REVOTE + 3, PROGRESS_LATE);

        start_traffic(LAST_SLOT);
        wait_slot(23);
        short_lane_reset(BAD_LANE, 24, 3);
        stop_traffic();
        check_reset_outcomes();
        check_all_counters();
        for (int lane = 0; lane < LANES; lane++)
            if (crc_count[lane] < LAST_SLOT - 10)
                fail($sformatf("lane %0d: %0d crossings with a CRC error on time, expected %0d or more",
                               lane, crc_count[lane], LAST_SLOT - 10));
    endtask

    // ========================================================================
    // Core resets in traffic, vote after all-late crossings
    // ========================================================================

    task automatic run_core_reset();
        longint rise;
        int     revote;
        int     second_revote;

        program_all_pages(0, 1'b0);
        random_leads(15.0, 24.0);
        keep_voter_ready(17.0);
        number_origin = 1 + 8 * $urandom_range(20, 200);

        // Votes with a single ready partition: after the reset whose marker
        // comes in its first cycle (the first release finds none ready),
        // after the silent crossings, and after the control write
        single_voter(6, 16, 17);
        single_voter(7, 78, 79);
        single_voter(4, 88, 96);

        // Three crossings with every lane silent, then the lanes count from a
        // new number: the status of two all-late crossings reaches deskew
        // control in time for the third release after them. The new numbers
        // fall on the ports of the three silent frames, which are cut. The
        // first new number is out of sequence, so every lane, late since the
        // silent crossings, drops that crossing.
        revote = 76;
        pause_slots(revote, 3);
        renumber_slot.push_back(revote + 3);
        renumber_value.push_back(int'(slot_number(revote)) + 8 * 37);
        for (int lane = 0; lane < LANES; lane++)
            allow_progress(lane, revote + 3, PROGRESS_LATE);

        // Two silent crossings, then a new number. The two all-late
        // crossings unsynchronize deskew control for the second release after
        // the silence, which votes the second new number, so only the crossing
        // of the jump is lost. The jump keeps its random leads, so every lane
        // drops its header before that release and only the voter is ready at
        // the vote. The new numbers fall on the ports of the two silent frames
        // and of the jump, which are cut.
        second_revote = 104;
        single_voter(2, second_revote + 3, second_revote + 4);
        pause_slots(second_revote, 2);
        renumber_slot.push_back(second_revote + 2);
        renumber_value.push_back(int'(slot_number(second_revote)) + 8 * 53 - 1);
        for (int lane = 0; lane < LANES; lane++)
            allow_progress(lane, second_revote + 2, PROGRESS_LATE);

        start_traffic(150);

        // Marker in the first cycle after the reset, then at other phases
        rise = marker_edge(16) - 3;
        core_reset(rise - 20, rise);
        rise = marker_edge(32) - 3 - 7;
        core_reset(rise - 20, rise);
        rise = marker_edge(48) - 3 - 13;
        core_reset(rise - 31, rise);

        // Long reset: two markers are ignored
        rise = marker_edge(64) - 3 - 20;
        core_reset(rise - 60, rise);

        // Reset of the shortest length, four cycles, in mid-crossing. It ends
        // before the lane side of a buffer can answer, and each buffer must
        // still be emptied on both sides: no stale word may reach a bank, and
        // no overflow may follow, which the final lane_state reads show.
        rise = marker_edge(72) - 3 - 9;
        core_reset(rise - 4, rise);

        // Control write forces a vote at the next release
        wait_slot(87);
        reg_write(TOP_CONTROL, 16'd1);
        wait_slot(97);
        check_running_status();

        // Offset written while the lanes keep sending, with a phase of 0, so
        // that the grid restarts on a marker 127 cycles or more after its
        // last release and releases at the marker's own phase
        wait_slot(122);
        write_release_offset_in_traffic(25);
        wait_slot(int'((settle_until - marker_origin) / 25) + 5);
        check_running_status();

        stop_traffic();
        check_all_counters();
        check_stopped_status();
        if (frames_cut != 6)
            fail($sformatf("%0d frames cut by the votes, expected 6", frames_cut));
    endtask

    // ========================================================================
    // Configuration ring and registers
    // ========================================================================

    task automatic check_defaults(bit locked);
        logic [15:0] unmapped [8] = '{16'h0008, 16'h00FF, 16'h0100, 16'h1800, 16'h2000, 16'h7FFF, 16'hC000, 16'hFFFF};
        reg_expect(TOP_IDENTITY, IDENTITY, "identity");
        reg_expect(TOP_RELEASE_OFFSET, DEFAULT_RELEASE_OFFSET, "release_offset");
        reg_expect(TOP_SYNC_STATUS, 16'd0, "sync_status");
        reg_expect(TOP_LATE_RELEASES, 16'd0, "late_releases");
        reg_expect(TOP_MARKER_SLIPS, 16'd0, "marker_slips");
        reg_expect(TOP_CROSSING, 16'd0, "crossing");
        reg_expect(TOP_READY_MASK, 16'd0, "ready_mask");
        for (int pair = 0; pair < PAIRS; pair++) begin
            for (int ring = 0; ring < RINGS; ring++)
                reg_expect(pair_address(pair, PAIR_NOISE_CUT + 8'(ring)), 16'd0, $sformatf("pair %0d noise_cut %0d", pair, ring));
            reg_expect(pair_address(pair, PAIR_PEDESTAL), DEFAULT_PEDESTAL, "pedestal");
            reg_expect(pair_address(pair, PAIR_EM_THR_LO), DEFAULT_EM_THR_LO, "em_thresholds_lo");
            reg_expect(pair_address(pair, PAIR_THR_MID), DEFAULT_THR_MID, "thresholds_mid");
            reg_expect(pair_address(pair, PAIR_HAD_THR_HI), DEFAULT_HAD_THR_HI, "had_thresholds_hi");
            reg_expect(pair_address(pair, PAIR_PAGE), 16'd0, "page");
            reg_expect(pair_address(pair, PAIR_LANE_ENABLE), DEFAULT_LANE_ENABLE, "lane_enable");
            reg_expect(pair_address(pair, PAIR_HAD_VETO), DEFAULT_HAD_VETO, "had_veto");
            reg_expect(pair_address(pair, PAIR_EM_CRC), 16'd0, "em_crc_errors");
            reg_expect(pair_address(pair, PAIR_HAD_CRC), 16'd0, "had_crc_errors");
            reg_expect(pair_address(pair, PAIR_EM_LATE), 16'd0, "em_late");
            reg_expect(pair_address(pair, PAIR_HAD_LATE), 16'd0, "had_late");
            reg_expect(pair_address(pair, PAIR_LANE_STATE), {14'd0, locked, locked}, "lane_state");
            reg_expect(pair_address(pair, 8'h17), 16'd0, "unused partition address");
            reg_expect(pair_address(pair, 8'h1D), 16'd0, "unused partition address");
        end
        foreach (unmapped[index])
            reg_expect(unmapped[index], 16'd0, "unmapped address");
    endtask

    // Shadow of the registers that the ring tests change
    logic [15:0] written_value [logic [15:0]];

    task automatic write_and_remember(logic [15:0] address, logic [15:0] value);
        reg_write(address, value);
        written_value[address] = value;
    endtask

    task automatic check_remembered(string when);
        foreach (written_value[address])
            reg_expect(address, written_value[address], $sformatf("%s: register", when));
    endtask

    task automatic check_lookup_word(int pair, int word, string when);
        for (int part = 0; part < 8; part++)
            reg_expect(lookup_address(pair, word, part), lookup[pair][word][16 * part +: 16],
                       $sformatf("%s: lookup %0d word %0d part %0d", when, pair, word, part));
    endtask

    // Register map aliasing
    function automatic bit pair_register(logic [7:0] offset);
        return offset <= PAIR_HAD_VETO || (offset >= PAIR_EM_CRC && offset <= PAIR_LANE_STATE);
    endfunction

    // Neither all ones nor the default, and different for every register
    function automatic logic [15:0] alias_value(logic [7:0] offset, int pass);
        logic [15:0] value;
        value = {8'(8'h5A + 8'(pass) + offset), 8'(8'h31 + 8'(3 * pass) + offset)};
        if (offset == PAIR_PAGE)
            value = 16'(pass + 5);
        else if (offset == PAIR_LANE_ENABLE)
            value = 16'(pass + 1);
        return value;
    endfunction

    function automatic logic [15:0] alias_read_value(logic [7:0] offset, int pass);
        logic [15:0] value;
        value = alias_value(offset, pass);
        if (offset == PAIR_PAGE)
            return {12'd0, value[3:0]};
        if (offset == PAIR_LANE_ENABLE)
            return {14'd0, value[1:0]};
        if (offset == PAIR_HAD_VETO)
            return {8'd0, value[7:0]};
        return value;
    endfunction

    // The read-write registers are written upward and then downward with
    // values of their own, so that a write reaching another register shows
    // in either order. Every address one bit away from a register that is no
    // register itself then takes a write of all ones, must read 0, and must
    // leave every register as it was.
    task automatic check_register_aliases(int pair);
        logic [7:0] neighbours [$];
        logic [7:0] offset;
        logic [7:0] neighbour;
        bit         listed [256];

        for (int pass = 0; pass < 2; pass++) begin
            for (int index = 0; index <= int'(PAIR_HAD_VETO); index++) begin
                offset = 8'((pass == 0) ? index : int'(PAIR_HAD_VETO) - index);
                reg_write(pair_address(pair, offset), alias_value(offset, pass));
            end
            for (int index = 0; index <= int'(PAIR_HAD_VETO); index++)
                reg_expect(pair_address(pair, 8'(index)), alias_read_value(8'(index), pass),
                           $sformatf("pair %0d register %h after writes to the others, pass %0d", pair, index, pass));
        end

        foreach (listed[index])
            listed[index] = 1'b0;
        for (int index = 0; index < 256; index++) begin
            offset = 8'(index);
            if (!pair_register(offset))
                continue;
            for (int position = 0; position < 8; position++) begin
                neighbour = offset ^ (8'd1 << position);
                if (!pair_register(neighbour) && !listed[neighbour]) begin
                    listed[neighbour] = 1'b1;
                    neighbours.push_back(neighbour);
                end
            end
        end
        foreach (neighbours[index])
            reg_write(pair_address(pair, neighbours[index]), 16'hFFFF);
        foreach (neighbours[index])
            reg_expect(pair_address(pair, neighbours[index]), 16'd0,
                       $sformatf("pair %0d unused address %h after writes", pair, neighbours[index]));
        for (int index = 0; index <= int'(PAIR_HAD_VETO); index++)
            reg_expect(pair_address(pair, 8'(index)), alias_read_value(8'(index), 1),
                       $sformatf("pair %0d register %h after writes to unused neighbours", pair, index));
        check_pair_counters(pair, 1'b0);
    endtask

    // A packet that this station must pass on, and what must come out
    task automatic check_passed(logic [47:0] packet, logic [47:0] expected);
        logic [47:0] seen;
        bit          received;
        ring_bytes.delete();
        ring_packets.delete();
        ring_send(packet);
        ring_wait_packet(40, seen, received);
        if (!received || seen !== expected)
            fail($sformatf("ring packet %h came out as %h (received %b), expected %h", packet, seen, received, expected));
    endtask

    task automatic run_config();
        logic [15:0]  value;
        logic [15:0]  result;
        logic [15:0]  old_value;
        logic [15:0]  new_value;
        logic [127:0] word;
        int           status;
        bit           received;
        logic [47:0]  packet;

        // Every register's default
        check_defaults(1'b0);

        // Read-write registers
        write_and_remember(TOP_RELEASE_OFFSET, 16'd37);
        for (int index = 0; index < 2; index++) begin
            int pair;
            pair = (index == 0) ? 2 : 7;
            for (int ring = 0; ring < RINGS; ring++)
                write_and_remember(pair_address(pair, PAIR_NOISE_CUT + 8'(ring)), 16'($urandom()));
            write_and_remember(pair_address(pair, PAIR_PEDESTAL), 16'($urandom()));
            write_and_remember(pair_address(pair, PAIR_EM_THR_LO), 16'($urandom()));
            write_and_remember(pair_address(pair, PAIR_THR_MID), 16'($urandom()));
            write_and_remember(pair_address(pair, PAIR_HAD_THR_HI), 16'($urandom()));
            write_and_remember(pair_address(pair, PAIR_PAGE), 16'($urandom_range(1, 15)));
            write_and_remember(pair_address(pair, PAIR_LANE_ENABLE), 16'($urandom_range(0, 2)));
            write_and_remember(pair_address(pair, PAIR_HAD_VETO), 16'($urandom_range(0, 255)));
        end
        check_remembered("after writes");

        // Writes that must be ignored
        reg_write(TOP_IDENTITY, 16'h1234);
        reg_write(16'h2000, 16'hBEEF);
        reg_write(pair_address(3, 8'h17), 16'hBEEF);
        reg_expect(TOP_IDENTITY, IDENTITY, "identity after a write");
        reg_expect(16'h2000, 16'd0, "unmapped address after a write");
        reg_expect(pair_address(3, 8'h17), 16'd0, "unused partition address after a write");
        check_register_aliases(0);

        // Lookup words and read-back
        for (int index = 0; index < 3; index++) begin
            int pair;
            int address;
            pair    = (index == 0) ? 0 : (index == 1) ? 4 : 7;
            address = (index == 0) ? 0 : (index == 1) ? 127 : 255;
            for (int part = 0; part < 8; part++)
                word[16 * part +: 16] = 16'($urandom());
            for (int part = 0; part < 8; part++)
                reg_write(lookup_address(pair, address, part), word[16 * part +: 16]);
            check_lookup_word(pair, address, "after write");
        end

        // The staging register serves every lookup: part 7 alone, to another
        // partition, takes the parts staged last
        reg_write(lookup_address(2, 16, 7), 16'h5A5A);
        check_lookup_word(2, 16, "staging kept");

        // Packets for other stations, and responses, pass through
        check_passed({8'h02, 8'h00, TOP_IDENTITY, 16'h0000}, {8'h01, 8'h00, TOP_IDENTITY, 16'h0000});
        check_passed({8'h01, 8'h01, pair_address(2, PAIR_PEDESTAL), 16'h0000},
                     {8'h00, 8'h01, pair_address(2, PAIR_PEDESTAL), 16'h0000});
        check_passed({8'h00, 8'h81, TOP_IDENTITY, 16'hCAFE}, {8'h00, 8'h81, TOP_IDENTITY, 16'hCAFE});
        check_passed({8'h03, 8'h90, TOP_RELEASE_OFFSET, 16'h0001}, {8'h03, 8'h90, TOP_RELEASE_OFFSET, 16'h0001});
        reg_expect(pair_address(2, PAIR_PEDESTAL), written_value[pair_address(2, PAIR_PEDESTAL)], "pedestal after a passed write");

        // Idle cycles inside a request
        ring_access(pair_address(7, PAIR_HAD_VETO), 1'b1, 16'd77, result, status, 3);
        if (status != 0)
            fail($sformatf("write with a gap: status %0d", status));
        written_value[pair_address(7, PAIR_HAD_VETO)] = 16'd77;
        reg_expect(pair_address(7, PAIR_HAD_VETO), 16'd77, "had_veto written with a gap");

        // Ring reset in mid-request: nothing is written
        old_value = written_value[pair_address(2, PAIR_PEDESTAL)];
        ring_send({8'h00, 8'h01, pair_address(2, PAIR_PEDESTAL), ~old_value}, -1, 3);
        ring_reset(4);
        repeat (3)
            @(posedge ring_clk);

        // Request in the first ring cycle after the reset synchronizer lets go
        reg_expect(pair_address(2, PAIR_PEDESTAL), old_value, "pedestal after a cut request");

        // Ring reset at each point of a write: done or not, never twice or elsewhere
        for (int delay = 0; delay < 8; delay++) begin
            logic [15:0] address;
            address   = pair_address(7, PAIR_NOISE_CUT + 8'(delay));
            old_value = written_value[address];
            new_value = old_value ^ 16'h0F0F;
            ring_bytes.delete();
            ring_send({8'h00, 8'h01, address, new_value});
            repeat (delay)
                @(posedge ring_clk);
            ring_reset(4 + delay % 3);
            repeat (6)
                @(posedge ring_clk);
            reg_read(address, value);
            if (value !== old_value && value !== new_value)
                fail($sformatf("ring reset %0d cycles after a write: register reads %h, neither %h nor %h",
                               delay, value, old_value, new_value));
            written_value[address] = value;
        end
        check_remembered("after ring resets");

        // Requests during a core reset are refused
        fork
            core_reset(cycle + 10, cycle + 10 + 700);
            begin
                wait_cycles(40);
                ring_access(TOP_IDENTITY, 1'b0, 16'd0, result, status);
                if (status != 1)
                    fail($sformatf("read during core reset: status %0d", status));
                ring_access(pair_address(2, PAIR_PAGE), 1'b1, 16'd9, result, status);
                if (status != 1)
                    fail($sformatf("write during core reset: status %0d", status));
            end
        join

        // Just after it, a request may still be refused once
        ring_access(TOP_IDENTITY, 1'b0, 16'd0, result, status);
        if (status != 0 && status != 1)
            fail($sformatf("read just after core reset: status %0d", status));

        // Core reset restores defaults and keeps lookup contents
        written_value.delete();
        check_defaults(1'b0);
        check_lookup_word(0, 0, "after core reset");
        check_lookup_word(4, 127, "after core reset");
        check_lookup_word(7, 255, "after core reset");

        // Core reset while a write is on its way into the core
        ring_bytes.delete();
        ring_packets.delete();
        ring_send({8'h00, 8'h01, pair_address(4, PAIR_HAD_VETO), 16'd99});
        fork
            core_reset(cycle + 2, cycle + 300);
            begin
                ring_wait_packet(60, packet, received);
                if (received && packet[38:36] != 3'd0 && packet[38:36] != 3'd1)
                    fail($sformatf("write cut by core reset: response %h", packet));
            end
        join
        repeat (8)
            @(posedge ring_clk);
        reg_expect(pair_address(4, PAIR_HAD_VETO), DEFAULT_HAD_VETO, "had_veto after core reset");
        reg_expect(TOP_IDENTITY, IDENTITY, "identity after core reset");

        // A short core reset while a request is up: refused means not performed
        for (int delay = 0; delay < 4; delay++) begin
            ring_bytes.delete();
            ring_packets.delete();
            ring_send({8'h00, 8'h01, pair_address(5, PAIR_HAD_VETO), 16'd40 + 16'(delay)});
            repeat (delay)
                @(negedge core_clk);
            core_reset(cycle + 1, cycle + 7);
            ring_wait_packet(60, packet, received);
            repeat (4)
                @(posedge ring_clk);
            reg_read(pair_address(5, PAIR_HAD_VETO), value);
            if (!received || packet[38:36] > 3'd1)
                fail($sformatf("write across a short core reset: response %h (received %b)", packet, received));
            else if (packet[38:36] == 3'd1 && value != DEFAULT_HAD_VETO)
                fail($sformatf("write refused across a core reset was performed: had_veto %h", value));
            else if (value != DEFAULT_HAD_VETO && value != 16'd40 + 16'(delay))
                fail($sformatf("write across a short core reset left had_veto %h", value));
            reg_write(pair_address(5, PAIR_HAD_VETO), DEFAULT_HAD_VETO);
        end
    endtask

    // ========================================================================
    // Calibration corners, CRC errors, lane enables
    // ========================================================================

    task automatic run_calibration();
        pair_settings_t value;

        // Release offset away from its default, with the release on the
        // edge of the next marker
        write_release_offset(23);

        for (int pair = 0; pair < PAIRS; pair++) begin
            value = random_settings(16);
            if (pair == 7)
                value.noise_cut[15] = 16'hFFFF;

            // A threshold of 0 leaves its range unused, on each side and at
            // each place
            case (pair % 4)
                0:       value.had_thr_hi[15:8] = 8'd0;
                1:       value.em_thr_lo[7:0]   = 8'd0;
                2:       value.had_thr_hi[7:0]  = 8'd0;
                default: value.thr_mid[7:0]     = 8'd0;
            endcase
            if (pair == 5)
                value.thr_mid[15:8] = 8'd0;
            if (pair == 6)
                value.em_thr_lo[15:8] = 8'd0;
            write_pair_settings(pair, value, 16);
            program_page(pair, 0, 1'b1, (pair == 7) ? 15 : 16);
        end
        pattern_kind = PATTERN_EDGES;
        random_leads(10.0, 22.0);
        keep_voter_ready(17.0);
        number_origin = 1 + 8 * $urandom_range(20, 200);

        // Saturated primitives on EM, on hadronic and on both, the partner
        // side in every range, and unsaturated towers at the clamp
        for (int slot = 28; slot < 34; slot++)
            for (int lane = 0; lane < LANES; lane++) begin
                primitives_t primitives;
                logic [7:0]  partner [8] = '{8'd0, 8'd20, 8'd40, 8'd90, 8'd150, 8'd200, 8'd253, 8'd254};
                for (int tower = 0; tower < TOWERS; tower++) begin
                    logic [7:0] raw;
                    case ((tower / 8 + slot) % 4)
                        0:       raw = (lane % 2 == 0) ? 8'd255 : partner[(tower + lane + slot) % 8];
                        1:       raw = (lane % 2 == 1) ? 8'd255 : partner[(tower + lane + slot) % 8];
                        2:       raw = 8'd255;
                        default: raw = partner[(tower + 3 * lane + slot) % 8];
                    endcase
                    primitives[tower] = {7'd0, 1'(tower + slot), raw};
                end
                directed_primitives[lane_slot_key(lane, slot)] = primitives;
            end

        // One CRC error per crossing, walking twice over the lanes
        for (int slot = 2; slot < 34; slot++)
            slot_mode[lane_slot_key((slot - 2) % LANES, slot)] = SLOT_BAD_CRC;

        // Lanes disabled and enabled again in pauses
        pause_slots(36, 24);
        pause_slots(72, 24);
        late_once(9, 100, 3.0);

        start_traffic(106);

        wait_slot(36);
        reg_write(pair_address(3, PAIR_LANE_ENABLE), 16'd2);
        reg_write(pair_address(6, PAIR_LANE_ENABLE), 16'd1);
        if ($realtime > edge_time(real'(marker_edge(59))))
            fail("bench: enable writes overran their pause");

        wait_slot(72);
        reg_write(pair_address(3, PAIR_LANE_ENABLE), 16'd3);
        reg_write(pair_address(6, PAIR_LANE_ENABLE), 16'd3);
        if ($realtime > edge_time(real'(marker_edge(95))))
            fail("bench: enable writes overran their pause");

        stop_traffic();
        check_all_counters();
    endtask

    // ========================================================================
    // Main sequence and watchdog
    // ========================================================================

    initial begin : main
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", period));
        void'($urandom(seed));
        $display("RUN %s seed %0d core period %0.3f ns", test_name, seed, period);

        for (int pair = 0; pair < PAIRS; pair++)
            for (int word = 0; word < 256; word++)
                lookup_written[pair][word] = 1'b0;
        power_up();

        case (test_name)
            "workload":           run_workload();
            "handoff":            run_handoff();
            "phase":              run_phase();
            "lane_reset":         run_lane_reset();
            "core_reset":         run_core_reset();
            "config":             run_config();
            "calibration":        run_calibration();
            "crc_every_crossing": run_crc_every_crossing();
            "page_phase":         run_page_phase();
            default:              fail($sformatf("unknown test %s", test_name));
        endcase

        finish_run();
    end

    initial begin
        wait (clocks_running);
        #(400000.0 * period);
        fail("watchdog: the run did not finish");
        finish_run();
    end

endmodule
