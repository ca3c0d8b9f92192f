// ============================================================================
// pair_tb.sv
// Partition testbench at its status and bank ports
// ============================================================================

`timescale 1ns / 1ps

module pair_tb;
    import ttb_model_pkg::*;
    import ttb_bench_pkg::*;

    // ========================================================================
    // Ports
    // ========================================================================

    logic         core_clk         = 1'b0;
    logic         core_rst         = 1'b1;
    logic         release_pulse    = 1'b0;
    logic [11:0]  release_crossing = '0;
    logic         pair_ready;
    logic [11:0]  pair_crossing;
    logic         pair_status_valid;
    logic [7:0]   pair_status;
    logic         lut_read;
    logic [7:0]   lut_addr;
    logic [127:0] lut_data         = '0;
    logic         bank_write;
    logic [6:0]   bank_addr;
    logic [63:0]  bank_data;
    logic         cfg_valid        = 1'b0;
    logic         cfg_write        = 1'b0;
    logic [7:0]   cfg_addr         = '0;
    logic [15:0]  cfg_wdata        = '0;
    logic         cfg_rvalid;
    logic [15:0]  cfg_rdata;
    logic [3:0]   scan_out;

    logic         lane_clk   [2];
    logic         lane_rst_n [2];
    logic [63:0]  lane_data  [2];
    logic         lane_valid [2];

    ttb_pair dut (
        .lane_em_clk       (lane_clk[0]),
        .lane_em_rst_n     (lane_rst_n[0]),
        .lane_em_data      (lane_data[0]),
        .lane_em_valid     (lane_valid[0]),
        .lane_had_clk      (lane_clk[1]),
        .lane_had_rst_n    (lane_rst_n[1]),
        .lane_had_data     (lane_data[1]),
        .lane_had_valid    (lane_valid[1]),
        .core_clk          (core_clk),
        .core_rst          (core_rst),
        .\release          (release_pulse),
        .release_crossing  (release_crossing),
        .pair_ready        (pair_ready),
        .pair_crossing     (pair_crossing),
        .pair_status_valid (pair_status_valid),
        .pair_status       (pair_status),
        .lut_read          (lut_read),
        .lut_addr          (lut_addr),
        .lut_data          (lut_data),
        .bank_write        (bank_write),
        .bank_addr         (bank_addr),
        .bank_data         (bank_data),
        .cfg_valid         (cfg_valid),
        .cfg_write         (cfg_write),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata),
        .cfg_rvalid        (cfg_rvalid),
        .cfg_rdata         (cfg_rdata),
        .scan_en           (1'b0),
        .scan_in           (4'b0000),
        .scan_out          (scan_out)
    );

    for (genvar lane = 0; lane < 2; lane++) begin : lanes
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
    // Clock and lookup
    // ========================================================================

    string test_name = "boundary";
    bit    running   = 1'b0;

    initial begin
        wait (running);
        forever begin
            #(period / 2.0);
            core_clk = 1'b1;
            #(period / 2.0);
            core_clk = 1'b0;
        end
    end

    always @(posedge core_clk)
        cycle = cycle + 1;

    // The word read at the edge after lut_read reaches the pins one register
    // later. Other cycles carry noise, which the partition must not use.
    logic [127:0] lookup_read;

    always @(posedge core_clk) begin
        lut_data    <= lookup_read;
        lookup_read <= lut_read ? lookup[0][lut_addr]
                                : {$urandom(), $urandom(), $urandom(), $urandom()};
    end

    // ========================================================================
    // Configuration bus
    // ========================================================================

    int accesses_open = 0;

    always @(negedge core_clk)
        if (running && cfg_rvalid) begin
            if (accesses_open == 0)
                fail("cfg_rvalid without an access");
            else
                accesses_open--;
        end

    task automatic cfg_access(logic [7:0] address, bit write, logic [15:0] value, output logic [15:0] result);
        int waited;
        @(negedge core_clk);
        cfg_valid <= 1'b1;
        cfg_write <= write;
        cfg_addr  <= address;
        cfg_wdata <= value;
        accesses_open++;
        @(negedge core_clk);
        cfg_valid <= 1'b0;
        waited    = 0;
        while (!cfg_rvalid && waited < 10) begin
            @(negedge core_clk);
            waited++;
        end
        result = cfg_rdata;
        if (!cfg_rvalid)
            fail($sformatf("no response to the access of %h", address));
        else if (write && result !== 16'd0)
            fail($sformatf("write of %h answered with %h", address, result));
    endtask

    task automatic cfg_write_register(logic [7:0] address, logic [15:0] value);
        logic [15:0] result;
        real         start;
        start = $realtime;
        cfg_access(address, 1'b1, value, result);
        shadow_write({5'b00010, 3'd0, address}, value, start);
    endtask

    task automatic cfg_expect(logic [7:0] address, logic [15:0] expected, string what);
        logic [15:0] result;
        cfg_access(address, 1'b0, 16'd0, result);
        if (result !== expected)
            fail($sformatf("%s (offset %h) reads %h, expected %h", what, address, result, expected));
    endtask

    // ========================================================================
    // Releases
    // ========================================================================

    // Each release, with what the partition has shown for it so far
    class pair_release;
        release_record record;
        longint        start;
        longint        cut;
        logic [11:0]   crossing;
        logic [1:0]    overflow;
        bank_words_t   words;
        int            words_seen;
        logic [7:0]    status;
        bit            status_seen;
    endclass

    logic [11:0] release_number   [int];
    logic [1:0]  overflow_planned [int];
    pair_release active [$];

    longint last_start      = -1000;
    bit     after_reset     = 1'b1;
    bit     previous_first  = 1'b0;
    int     results_checked = 0;

    // Release sampled at the edge that begins partition cycle 0 of its slot.
    // Inputs change by nonblocking assignment on the falling edge: Verilator
    // missed a release set by two blocking assignments in one step on the
    // flat netlist of the mutant runs, though not on the RTL.
    always @(negedge core_clk) begin
        longint      next_edge;
        int          slot;
        pair_release entry;
        next_edge     = cycle + 1;
        release_pulse <= 1'b0;
        if (running && next_edge >= cycle0_edge(0) && (next_edge - cycle0_edge(0)) % 25 == 0) begin
            slot = int'((next_edge - cycle0_edge(0)) / 25);
            if (release_number.exists(slot)) begin
                release_pulse    <= 1'b1;
                release_crossing <= release_number[slot];

                entry                     = new();
                entry.record              = new();
                entry.record.slot         = slot;
                entry.record.offset       = schedule_offset;
                entry.record.release_edge = next_edge - 1;
                entry.record.drain_first  = after_reset || next_edge - last_start > 25;
                entry.record.drain_second = !entry.record.drain_first && previous_first;
                entry.record.settings     = settings;
                entry.start               = next_edge;
                entry.cut                 = 0;
                entry.crossing            = release_number[slot];
                entry.overflow            = overflow_planned.exists(slot) ? overflow_planned[slot] : 2'b00;
                entry.words_seen          = 0;
                entry.status_seen         = 1'b0;
                active.push_back(entry);

                previous_first = entry.record.drain_first;
                after_reset    = 1'b0;
                last_start     = next_edge;
            end
        end
    end

    // ========================================================================
    // Status and bank ports, every cycle
    // ========================================================================

    // Partition cycle of bank word w: that of its data word plus seven
    function automatic int bank_word_at(longint offset);
        for (int word = 0; word < BANK_WORDS; word++)
            if (offset == longint'(word_cycle(word + 1) + 7))
                return word;
        return -1;
    endfunction

    localparam int STATUS_CYCLE = 25;
    localparam int LAST_CYCLE   = 28;

    // A release cut by a core reset may still show what falls in the first
    // two cycles after the edge that samples the reset, and nothing later.
    always @(negedge core_clk) begin
        bit            write_due;
        bit            write_open;
        bit            status_due;
        bit            status_open;
        logic [6:0]    address_due;
        int            word;
        longint        offset;
        pair_release   writer;
        pair_release   reporter;

        if (running) begin
            write_due   = 1'b0;
            write_open  = 1'b0;
            status_due  = 1'b0;
            status_open = 1'b0;
            writer      = null;
            reporter    = null;
            address_due = '0;
            foreach (active[index]) begin
                offset = cycle - active[index].start;
                word   = bank_word_at(offset);
                if (word >= 0 && (active[index].cut == 0 || cycle < active[index].cut + 2)) begin
                    writer      = active[index];
                    address_due = {active[index].crossing[3:0], 3'(word)};
                    write_due   = active[index].cut == 0;
                    write_open  = active[index].cut != 0;
                end
                if (offset == STATUS_CYCLE && (active[index].cut == 0 || cycle < active[index].cut + 2)) begin
                    reporter    = active[index];
                    status_due  = active[index].cut == 0;
                    status_open = active[index].cut != 0;
                end
            end

            // Bank write port
            if (bank_write === 1'b1) begin
                if (!write_due && !write_open)
                    fail($sformatf("bank write to %h where none is due", bank_addr));
                else if (bank_addr !== address_due)
                    fail($sformatf("bank write to %h, expected %h", bank_addr, address_due));
                else if (write_due) begin
                    writer.words[writer.words_seen] = bank_data;
                    writer.words_seen++;
                end
            end else if (bank_write !== 1'b0 || write_due) begin
                fail($sformatf("bank_write %b where a write to %h is due", bank_write, address_due));
            end

            // Status port
            if (pair_status_valid === 1'b1) begin
                if (!status_due && !status_open)
                    fail($sformatf("status word %h where none is due", pair_status));
                else if (status_due) begin
                    reporter.status      = pair_status;
                    reporter.status_seen = 1'b1;
                end
            end else if (pair_status_valid !== 1'b0 || status_due) begin
                fail($sformatf("pair_status_valid %b where a status word is due", pair_status_valid));
            end

            // Results complete
            while (active.size() > 0 && (active[0].cut != 0 || cycle >= active[0].start + LAST_CYCLE)) begin
                if (active[0].cut == 0)
                    check_result(active[0]);
                else if (cycle < active[0].cut + 2)
                    break;
                void'(active.pop_front());
            end
        end
    end

    // ========================================================================
    // Results against the reference model
    // ========================================================================

    // Slots with a register written during the crossing: the partition
    // cycle in which the write was at the pins, and the settings before and
    // after it
    int             split_cycle    [int];

    // Slots whose EM lock bit is planned other than set: 0 clear, 2 either
    int             em_lock_plan   [int];
    pair_settings_t split_before   [int];
    pair_settings_t split_after    [int];

    // Partition cycle in which ring r enters calibration
    function automatic int ring_entry(int ring);
        return word_cycle(ring / 2 + 1) + 1 + ring % 2;
    endfunction

    // A write at the pins in cycle w holds from cycle w + 2, and a ring takes
    // the pedestal and thresholds in the cycle in which it enters calibration
    function automatic bank_words_t expected_bank(pair_release entry, int em, int had, lookup_page_t page);
        bank_words_t earlier;
        bank_words_t later;
        int          slot;
        slot  = entry.record.slot;
        if (!split_cycle.exists(slot))
            return pair_bank_words(lane_words_of(0, entry.crossing), lane_words_of(1, entry.crossing),
                                   em, had, entry.record.settings[0], page);
        earlier = pair_bank_words(lane_words_of(0, entry.crossing), lane_words_of(1, entry.crossing),
                                  em, had, split_before[slot], page);
        later   = pair_bank_words(lane_words_of(0, entry.crossing), lane_words_of(1, entry.crossing),
                                  em, had, split_after[slot], page);
        for (int ring = 0; ring < RINGS; ring++)
            if (ring_entry(ring) < split_cycle[slot] + 2)
                later[ring / 2][32 * (ring % 2) +: 32] = earlier[ring / 2][32 * (ring % 2) +: 32];
        return later;
    endfunction

    function automatic bit lock_allowed(int slot, int em_lock);
        if (!em_lock_plan.exists(slot))
            return em_lock == 1;
        return em_lock_plan[slot] == 2 || em_lock_plan[slot] == em_lock;
    endfunction

    function automatic void check_result(pair_release entry);
        logic [10:0]  masks [2];
        logic [1:0]   late;
        logic [1:0]   crc;
        logic [7:0]   expected_status;
        bank_words_t  expected_words;
        lookup_page_t page;
        bit           found;

        page  = page_words(0, 0);
        found = 1'b0;
        for (int lane = 0; lane < 2; lane++)
            masks[lane] = lane_progress_mask(entry.record, lane, entry.crossing);
        if (entry.words_seen != BANK_WORDS || !entry.status_seen) begin
            fail($sformatf("slot %0d: %0d bank words and %0d status words", entry.record.slot,
                           entry.words_seen, entry.status_seen));
            return;
        end

        for (int em_lock = 1; em_lock >= 0 && !found; em_lock--) begin
          if (!lock_allowed(entry.record.slot, em_lock))
              continue;
          for (int em = 10; em >= 0 && !found; em--) begin
            if (!masks[0][em])
                continue;
            for (int had = 10; had >= 0 && !found; had--) begin
                if (!masks[1][had])
                    continue;
                late            = {had < 10, em < 10};
                crc             = {had == 10 && lane_bad_crc(1, entry.crossing), em == 10 && lane_bad_crc(0, entry.crossing)};
                expected_status = status_word(crc, late, {1'b1, 1'(em_lock)}, entry.overflow);
                expected_words  = expected_bank(entry, em, had, page);
                if (entry.words === expected_words && entry.status === expected_status) begin
                    found = 1'b1;
                    observed_progress[lane_slot_key(0, entry.record.slot)] = em;
                    observed_progress[lane_slot_key(1, entry.record.slot)] = had;
                    for (int lane = 0; lane < 2; lane++) begin
                        late_count[lane] += late[lane];
                        crc_count[lane]  += crc[lane];
                    end
                end
            end
          end
        end
        results_checked++;
        if (!found) begin
            int em;
            int had;
            em  = 0;
            had = 0;
            for (int value = 10; value >= 0; value--) begin
                if (masks[0][value]) em  = value;
                if (masks[1][value]) had = value;
            end
            late            = {had < 10, em < 10};
            crc             = {had == 10 && lane_bad_crc(1, entry.crossing), em == 10 && lane_bad_crc(0, entry.crossing)};
            expected_status = status_word(crc, late, {1'b1, 1'(lock_allowed(entry.record.slot, 1))}, entry.overflow);
            expected_words  = expected_bank(entry, em, had, page);
            fail($sformatf("slot %0d crossing %0d matches no allowed case; nearest: progress em %0d had %0d",
                           entry.record.slot, entry.crossing, em, had));
            if (entry.status !== expected_status)
                $display("      status word %h, expected %h", entry.status, expected_status);
            for (int word = 0; word < BANK_WORDS; word++)
                if (entry.words[word] !== expected_words[word])
                    $display("      bank word %0d: got %h expected %h", word, entry.words[word], expected_words[word]);
        end
    endfunction

    // ========================================================================
    // Core reset
    // ========================================================================

    // Sampled high by the edges from first_edge for four cycles, the
    // shortest reset of the specification. Every register takes its default.
    task automatic core_reset(longint first_edge);
        while (cycle < first_edge - 1)
            @(negedge core_clk);
        core_rst <= 1'b1;
        foreach (active[index])
            if (active[index].cut == 0)
                active[index].cut = first_edge;
        core_defaults();
        for (int lane = 0; lane < 2; lane++)
            clear_lane_counts(lane);
        after_reset = 1'b1;
        while (cycle < first_edge + 3)
            @(negedge core_clk);
        core_rst <= 1'b0;
    endtask

    // ========================================================================
    // Releases held behind the lanes
    // ========================================================================

    // Two releases carry numbers two and one behind the header at each head,
    // which is newer and stays there, so each buffer fills and drops the
    // rest. The first word dropped is the sixteenth or seventeenth after the
    // header, depending on whether the head counts as an entry, and each
    // later header is dropped as well. An event shows in the status word of
    // the release in whose cycles 0 to 24 it reaches the core, two to three
    // cycles after the lane edge that would have written the word; a cycle
    // is kept clear on either side. The hadronic lane is 15 cycles earlier
    // than the EM lane, so its first overflow falls into the first of the
    // two status words.
    function automatic real sampled_at(int lane, int slot, int position);
        return header_time(lane, slot + position / LANE_WORDS)
             + real'(position % LANE_WORDS) * slot_spacing(lane, slot + position / LANE_WORDS);
    endfunction

    function automatic void plan_overflow(int lane, int slot, int first_position, int last_position);
        longint first;
        longint last;
        int     found;
        first = head_edge(sampled_at(lane, slot, first_position + 2)) - 1;
        last  = head_edge(sampled_at(lane, slot, last_position + 2)) + 1;
        found = -1;
        for (int release_slot = slot; release_slot <= slot + 1; release_slot++)
            if (first >= cycle0_edge(release_slot) && last <= cycle0_edge(release_slot) + 24)
                found = release_slot;
        if (found < 0)
            fail($sformatf("bench: overflow of lane %0d at word %0d after slot %0d falls between status words",
                           lane, first_position, slot));
        else
            overflow_planned[found][lane] = 1'b1;
    endfunction

    function automatic void hold_releases(int slot);
        release_number[slot]       = slot_number(slot) - 12'd2;
        release_number[slot + 1]   = slot_number(slot) - 12'd1;
        overflow_planned[slot]     = 2'b00;
        overflow_planned[slot + 1] = 2'b00;
        for (int lane = 0; lane < 2; lane++) begin
            plan_overflow(lane, slot, 16, 17);
            plan_overflow(lane, slot, 20, 20);
        end
    endfunction

    // A lane cannot move ahead by more than seven cycles a crossing, so the
    // slots before a rise are raised
    function automatic void smooth_leads(int last_slot);
        for (int lane = 0; lane < 2; lane++)
            for (int slot = last_slot; slot > -3; slot--)
                if (slot_lead(lane, slot) - slot_lead(lane, slot - 1) > 7.0)
                    lead_override[lane_slot_key(lane, slot - 1)] = slot_lead(lane, slot) - 7.0;
    endfunction

    // ========================================================================
    // Boundary run
    // ========================================================================

    localparam real EM_LEAD   = 15.25;
    localparam real HAD_LEAD  = 18.75;
    localparam real HELD_LEAD = 30.25;

    task automatic run_boundary();
        int last_slot  = 46;
        int held       = 30;
        int resets [4] = '{13, 18, 23, 32};
        int phases [4] = '{5, 11, 20, 15};

        // Settings and lookup page 0
        cfg_write_register(PAIR_PEDESTAL, {8'($urandom_range(4, 12)), 8'($urandom_range(4, 12))});
        cfg_write_register(PAIR_EM_THR_LO, {8'($urandom_range(41, 120)), 8'($urandom_range(8, 40))});
        cfg_write_register(PAIR_THR_MID, {8'($urandom_range(8, 40)), 8'($urandom_range(121, 230))});
        cfg_write_register(PAIR_HAD_THR_HI, {8'($urandom_range(121, 230)), 8'($urandom_range(41, 120))});
        cfg_write_register(PAIR_HAD_VETO, 16'($urandom_range(5, 120)));
        for (int ring = 0; ring < RINGS; ring++)
            cfg_write_register(PAIR_NOISE_CUT + 8'(ring), {8'($urandom_range(0, 20)), 8'($urandom_range(0, 20))});
        for (int word = 0; word < 256; word++) begin
            lookup[0][word]         = {$urandom(), $urandom(), $urandom(), $urandom()};
            lookup_written[0][word] = 1'b1;
        end

        // Lanes a quarter cycle off the core edges
        lane_lead[0] = EM_LEAD;
        lane_lead[1] = HAD_LEAD;
        for (int slot = held - 2; slot <= held + 3; slot++)
            lead_override[lane_slot_key(1, slot)] = HELD_LEAD;
        number_origin = 1 + 8 * $urandom_range(20, 200);

        // CRC errors and late headers, before the last reset and after it
        slot_mode[lane_slot_key(0, 5)]  = SLOT_BAD_CRC;
        slot_mode[lane_slot_key(1, 6)]  = SLOT_BAD_CRC;
        slot_mode[lane_slot_key(0, 7)]  = SLOT_BAD_CRC;
        slot_mode[lane_slot_key(1, 7)]  = SLOT_BAD_CRC;
        slot_mode[lane_slot_key(0, 38)] = SLOT_BAD_CRC;
        slot_mode[lane_slot_key(1, 40)] = SLOT_BAD_CRC;
        late_once(0, 9, 3.0);
        late_once(1, 10, 3.0);
        late_once(1, 41, 3.0);

        // Lanes start three slots ahead of the first release, which finds
        // them late; no release in the slot after each reset
        marker_origin    = cycle + 260;
        stream_last_slot = last_slot;
        for (int lane = 0; lane < 2; lane++) begin
            lane_first_slot[lane] = -3;
            lane_first_word[lane] = $urandom_range(1, 9);
        end
        smooth_leads(last_slot + 1);
        for (int slot = 0; slot <= last_slot; slot++)
            release_number[slot] = slot_number(slot);
        foreach (resets[index])
            release_number.delete(resets[index] + 1);
        release_number.delete(held + 2);
        hold_releases(held);
        for (int lane = 0; lane < 2; lane++)
            lane_activity[lane] = LANE_STREAM;

        // Four-cycle core resets at several points of a crossing; the last
        // one ends the held releases, after the overflows are read
        foreach (resets[index]) begin
            if (resets[index] == held + 2) begin
                wait_for(cycle0_edge(held + 2) + 1);
                cfg_expect(PAIR_LANE_STATE, 16'h000F, "lane_state after the overflows");
            end
            core_reset(cycle0_edge(resets[index]) + phases[index]);
        end

        // Counters of the crossings after the last reset
        wait_for(cycle0_edge(last_slot) + LAST_CYCLE + 2);
        for (int lane = 0; lane < 2; lane++)
            lane_activity[lane] = LANE_OFF;
        cfg_expect(PAIR_EM_CRC, 16'(crc_count[0]), "em_crc_errors");
        cfg_expect(PAIR_HAD_CRC, 16'(crc_count[1]), "had_crc_errors");
        cfg_expect(PAIR_EM_LATE, 16'(late_count[0]), "em_late");
        cfg_expect(PAIR_HAD_LATE, 16'(late_count[1]), "had_late");
        cfg_expect(PAIR_LANE_STATE, 16'h0003, "lane_state");
        if (results_checked < 30)
            fail($sformatf("only %0d releases checked", results_checked));
    endtask

    // ========================================================================
    // Runs in steady traffic
    // ========================================================================

    // Both lanes on time, a release every slot with the lanes' own numbers
    task automatic start_steady(int last_slot);
        lane_lead[0] = 11.0;
        lane_lead[1] = 12.0;
        marker_origin    = cycle + 260;
        stream_last_slot = last_slot;
        for (int lane = 0; lane < 2; lane++) begin
            lane_first_slot[lane] = -3;
            lane_first_word[lane] = $urandom_range(1, 9);
        end
        for (int slot = 0; slot <= last_slot; slot++)
            release_number[slot] = slot_number(slot);
        for (int lane = 0; lane < 2; lane++)
            lane_activity[lane] = LANE_STREAM;
    endtask

    task automatic finish_steady(int last_slot, int slots_without_release = 0);
        wait_for(cycle0_edge(last_slot) + LAST_CYCLE + 2);
        for (int lane = 0; lane < 2; lane++)
            lane_activity[lane] = LANE_OFF;
        cfg_expect(PAIR_EM_CRC, 16'(crc_count[0]), "em_crc_errors");
        cfg_expect(PAIR_HAD_CRC, 16'(crc_count[1]), "had_crc_errors");
        cfg_expect(PAIR_EM_LATE, 16'(late_count[0]), "em_late");
        cfg_expect(PAIR_HAD_LATE, 16'(late_count[1]), "had_late");
        cfg_expect(PAIR_LANE_STATE, 16'h0003, "lane_state");
        if (results_checked < last_slot - 2 - slots_without_release)
            fail($sformatf("only %0d releases checked", results_checked));
    endtask

    // Pedestal written in traffic, at the pins in several cycles of a
    // crossing: every ring must take the old or the new pedestal whole
    task automatic run_pedestal_write();
        int          last_slot      = 24;
        int          slots      [4] = '{6, 10, 14, 18};
        int          cycles     [4] = '{3, 4, 9, 16};
        logic [15:0] values     [4] = '{16'h1420, 16'h0A0C, 16'h1E04, 16'h0512};
        primitives_t primitives [2];

        cfg_write_register(PAIR_PEDESTAL, 16'h0A0C);
        for (int word = 0; word < 256; word++) begin
            lookup[0][word]         = {$urandom(), $urandom(), $urandom(), $urandom()};
            lookup_written[0][word] = 1'b1;
        end

        // The same raw counts, 20 to 79, in every crossing
        for (int lane = 0; lane < 2; lane++)
            for (int tower = 0; tower < TOWERS; tower++)
                primitives[lane][tower] = {7'd0, 1'($urandom_range(0, 1)), 8'($urandom_range(20, 79))};
        for (int lane = 0; lane < 2; lane++)
            for (int slot = -3; slot <= last_slot + 1; slot++)
                directed_primitives[lane_slot_key(lane, slot)] = primitives[lane];

        number_origin = 1 + 8 * $urandom_range(20, 200);
        start_steady(last_slot);
        foreach (slots[index]) begin
            wait_for(cycle0_edge(slots[index]) + cycles[index] - 1);
            split_cycle[slots[index]]  = cycles[index];
            split_before[slots[index]] = settings[0];
            cfg_write_register(PAIR_PEDESTAL, values[index]);
            split_after[slots[index]]  = settings[0];
        end
        finish_steady(last_slot);
    endtask

    // One bit error in the EM header's crossing number: that crossing is
    // late on the EM lane, and every later one on time with its own words
    task automatic run_header_error();
        int damaged   = 8;
        int last_slot = damaged + 36;

        for (int word = 0; word < 256; word++) begin
            lookup[0][word]         = {$urandom(), $urandom(), $urandom(), $urandom()};
            lookup_written[0][word] = 1'b1;
        end

        // Number bit 5 clear in the first damaged crossing, so that it reads
        // 32 ahead. The origin is 1 mod 8, so the number of slot 31 is even
        // and reads one ahead with bit 0 set, and that of slot 36 has bit 1
        // clear and reads two ahead with it set.
        number_origin = 1 + 8 * $urandom_range(20, 200);
        while (slot_number(damaged)[5])
            number_origin += 8;
        damage_number(0, damaged, 5);
        damage_number(1, 31, 0);
        damage_number(0, 36, 1);

        // Each lane late at every release for six slots (its headers reach
        // the head after cycle 0), with one header reading one ahead: it
        // follows a late release, so it is not kept
        for (int slot = 12; slot <= 17; slot++)
            lead_override[lane_slot_key(1, slot)] = 3.0;
        ramp_after(1, 17, 3.0);
        damage_number(1, 15, 0);
        for (int slot = 24; slot <= 29; slot++)
            lead_override[lane_slot_key(0, slot)] = 3.0;
        ramp_after(0, 29, 3.0);
        damage_number(0, 27, 0);

        // The EM lane disabled for the release of slot 21, and the header of
        // slot 22 not written: the header of slot 23 is out of sequence but
        // follows a release at which the lane was not enabled, so it is kept
        slot_mode[lane_slot_key(0, 22)] = SLOT_BAD_HEADER;

        start_steady(last_slot);
        wait_for(cycle0_edge(20) + 5);
        cfg_write_register(PAIR_LANE_ENABLE, 16'd2);
        wait_for(cycle0_edge(21) + 5);
        cfg_write_register(PAIR_LANE_ENABLE, 16'd3);
        finish_steady(last_slot);
    endtask

    // A damaged number as the first header after a pause of the EM lane,
    // after a stop of the releases and after a header that was not written
    // on an early lane: each costs its own crossing only
    task automatic run_sequence_break();
        int paused    = 8;
        int stopped   = 16;
        int restarted = 22;
        int early     = 34;
        int last_slot = 40;

        for (int word = 0; word < 256; word++) begin
            lookup[0][word]         = {$urandom(), $urandom(), $urandom(), $urandom()};
            lookup_written[0][word] = 1'b1;
        end

        // Two crossings not sent, then bit 5 of the next number flipped so
        // that it reads 32 ahead
        number_origin = 1 + 8 * $urandom_range(20, 200);
        while (slot_number(paused + 2)[5])
            number_origin += 8;
        slot_mode[lane_slot_key(0, paused)]     = SLOT_IDLE;
        slot_mode[lane_slot_key(0, paused + 1)] = SLOT_IDLE;
        damage_number(0, paused + 2, 5);

        // No release for six slots, so the lanes drain. The first release
        // after that finds both lanes late, and the next EM header reads one
        // ahead (its number is even, the origin being 1 mod 8).
        damage_number(0, restarted + 1, 0);

        // The EM lane 34 cycles ahead of its release, so that the header
        // after a bad one stands at the head in cycle 0 of the lost
        // crossing's release
        for (int slot = early - 4; slot <= last_slot + 1; slot++)
            lead_override[lane_slot_key(0, slot)] = 34.0;
        smooth_leads(last_slot + 1);
        slot_mode[lane_slot_key(0, early)] = SLOT_BAD_HEADER;

        start_steady(last_slot);
        for (int slot = stopped; slot < restarted; slot++)
            release_number.delete(slot);
        finish_steady(last_slot, restarted - stopped);
    endtask

    // The hadronic lane sends every crossing with one bit of its CRC word
    // inverted, from the first crossing after its reset (specification 3.2):
    // late at the first release only, as the EM lane (4.4), then on time in
    // every crossing with its CRC error reported and counted
    task automatic run_crc_every_crossing();
        int last_slot = 40;

        for (int word = 0; word < 256; word++) begin
            lookup[0][word]         = {$urandom(), $urandom(), $urandom(), $urandom()};
            lookup_written[0][word] = 1'b1;
        end

        number_origin = 1 + 8 * $urandom_range(20, 200);
        for (int slot = -3; slot <= last_slot + 1; slot++)
            slot_mode[lane_slot_key(1, slot)] = SLOT_BAD_CRC;

        start_steady(last_slot);
        finish_steady(last_slot);
        if (crc_count[1] < last_slot - 1)
            fail($sformatf("had_crc_errors: %0d crossings counted by the bench, expected %0d or more",
                           crc_count[1], last_slot - 1));
    endtask

    // A damaged number in the second header after hunting. The EM lane is
    // held in reset for 30 ns (12 lane cycles) from lane word 2 of crossing
    // 70, hunts, finds the header of 72, and the header of 73 reads 105 (bit
    // 5 flipped). The header of 74, the third good one, locks the lane and
    // is the first written: it is the header after a damaged one, so it is
    // in sequence and on time (specification 3.3 and 4.4).
    //
    // With crc_fault set, the EM lane's CRC word is also wrong in every
    // crossing, so no crossing of that lane passes the CRC check: the header
    // of 74 is then in sequence because it is two more than that of 72, and
    // the CRC error of every crossing is reported and counted (3.2).
    task automatic run_damaged_after_hunt(bit crc_fault);
        int  reset_slot = 6;
        int  last_slot  = 24;
        real reset_fall;

        for (int word = 0; word < 256; word++) begin
            lookup[0][word]         = {$urandom(), $urandom(), $urandom(), $urandom()};
            lookup_written[0][word] = 1'b1;
        end

        // Slot s carries crossing 64 + s, so slot 6 is crossing 70
        number_origin = 64;
        if (crc_fault)
            set_crc_fault(0, last_slot);
        damage_number(0, reset_slot + 3, 5);

        // The crossing cut by the reset may show any progress, and the EM
        // lock bit is open in it and clear until the lane locks again
        allow_progress(0, reset_slot, PROGRESS_ANY);
        em_lock_plan[reset_slot] = 2;
        for (int slot = reset_slot + 1; slot <= reset_slot + 3; slot++)
            em_lock_plan[slot] = 0;

        start_steady(last_slot);

        // Reset falls half a lane cycle before the edge of word 2
        reset_fall = header_time(0, reset_slot) + 1.5 * slot_spacing(0, reset_slot) * period;
        #(reset_fall - $realtime);
        lane_rst_n[0] = 1'b0;
        #(30.0);
        lane_rst_n[0] = 1'b1;
        finish_steady(last_slot);
        if (!slot_written(0, reset_slot + 4) || slot_written(0, reset_slot + 3) || slot_written(0, reset_slot + 2))
            fail("bench: the EM lane did not lock at the header of crossing 74");
    endtask

    // Every crossing of a lane sent with a wrong CRC word, from before the
    // first release to after the last
    function automatic void set_crc_fault(int lane, int last_slot);
        crc_every_crossing[lane] = 1'b1;
        for (int slot = -3; slot <= last_slot + 1; slot++)
            if (!slot_mode.exists(lane_slot_key(lane, slot)))
                slot_mode[lane_slot_key(lane, slot)] = SLOT_BAD_CRC;
    endfunction

    // A damaged number in the second header after a jump. Both lanes send
    // nothing for crossings 72 and 73, then number their crossings 1000
    // ahead, and release_crossing follows. Both lanes are late at 1074, the
    // first header after the jump; the EM header of 1075 reads 1043 (bit 5
    // flipped), and the EM lane is on time again from 1076.
    //
    // With crc_fault set, the EM lane's CRC word is also wrong in every
    // crossing: the header of 1076 is then in sequence because it is two
    // more than that of 1074. With damage clear, no number is damaged: on
    // a lane whose CRC check fails, the header of 1075 is then in sequence
    // only because it follows that of 1074 (test jump_crc).
    task automatic run_damaged_after_jump(bit crc_fault, bit damage = 1'b1);
        int last_slot = 24;

        for (int word = 0; word < 256; word++) begin
            lookup[0][word]         = {$urandom(), $urandom(), $urandom(), $urandom()};
            lookup_written[0][word] = 1'b1;
        end

        number_origin = 64;
        for (int lane = 0; lane < 2; lane++) begin
            slot_mode[lane_slot_key(lane, 8)] = SLOT_IDLE;
            slot_mode[lane_slot_key(lane, 9)] = SLOT_IDLE;
            allow_progress(lane, 10, PROGRESS_LATE);
        end
        renumber_slot.push_back(10);
        renumber_value.push_back(1074);
        if (damage)
            damage_number(0, 11, 5);
        if (crc_fault)
            set_crc_fault(0, last_slot);
        if (slot_number(10) != 12'd1074 || (slot_number(11) ^ 12'h020) != 12'd1043)
            fail("bench: numbering of the jump");

        start_steady(last_slot);
        finish_steady(last_slot);
    endtask

    task automatic wait_for(longint edge_number);
        while (cycle < edge_number)
            @(negedge core_clk);
    endtask

    // ========================================================================
    // Main sequence and watchdog
    // ========================================================================

    initial begin : main
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("period_ns=%f", period));
        $display("RUN pair %s core period %0.3f ns", test_name, period);

        core_defaults();
        for (int word = 0; word < 256; word++)
            lookup_written[0][word] = 1'b0;
        for (int lane = 0; lane < LANES; lane++) begin
            lane_activity[lane]   = LANE_IDLE;
            lane_lead[lane]       = 14.0;
            lane_first_slot[lane] = 0;
            clear_lane_counts(lane);
        end
        lane_rst_n[0] = 1'b0;
        lane_rst_n[1] = 1'b0;
        running       = 1'b1;
        wait_for(20);
        @(negedge core_clk);
        core_rst     <= 1'b0;
        lane_rst_n[0] = 1'b1;
        lane_rst_n[1] = 1'b1;
        wait_for(40);

        case (test_name)
            "boundary":           run_boundary();
            "pedestal_write":     run_pedestal_write();
            "header_error":       run_header_error();
            "sequence_break":     run_sequence_break();
            "crc_every_crossing": run_crc_every_crossing();
            "damaged_after_hunt":     run_damaged_after_hunt(1'b0);
            "damaged_after_jump":     run_damaged_after_jump(1'b0);
            "damaged_after_hunt_crc": run_damaged_after_hunt(1'b1);
            "damaged_after_jump_crc": run_damaged_after_jump(1'b1);
            "jump_crc":               run_damaged_after_jump(1'b1, 1'b0);
            default:              fail($sformatf("unknown test %s", test_name));
        endcase

        $display("SUMMARY pair %s: %0d releases checked", test_name, results_checked);
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
        $finish;
    end

    initial begin
        wait (running);
        #(20000.0 * period);
        fail("watchdog: the run did not finish");
        $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
        $finish;
    end

endmodule
