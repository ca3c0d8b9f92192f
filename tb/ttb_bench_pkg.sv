// ============================================================================
// ttb_bench_pkg.sv
// Testbench state, lane plan and frame checking
// ============================================================================

package ttb_bench_pkg;
    import ttb_model_pkg::*;

    // ========================================================================
    // Run state
    // ========================================================================

    // Elastic buffer depth of ttb_pair, and the lane skew it absorbs
    localparam int  ELASTIC_DEPTH = 16;
    localparam real ABSORBED_SKEW = 2.5 * (ELASTIC_DEPTH - 4);

    real    period      = 1.0;
    longint cycle       = 0;
    int     error_count = 0;
    string  first_error = "";

    function automatic void fail(string message);
        if (error_count < 40)
            $display("ERROR cycle %0d: %s", cycle, message);
        if (error_count == 0)
            first_error = message;
        error_count++;
    endfunction

    // Time of core rising edge k (edge 1 at half a period)
    function automatic real edge_time(real edge_number);
        return (edge_number - 0.5) * period;
    endfunction

    function automatic real lane_spacing();
        return 2.5 * period;
    endfunction

    // ========================================================================
    // Marker grid and lane plan
    // ========================================================================

    // Slot m is the crossing whose marker is sampled at edge
    // marker_origin + 25 m. Lane headers are placed by their lead, in core
    // cycles ahead of partition cycle 0, which is release_offset + 3 edges
    // after the marker.
    longint marker_origin   = 0;
    int     schedule_offset = 16;

    typedef enum int {LANE_OFF, LANE_IDLE, LANE_STREAM} lane_activity_t;

    localparam int SLOT_NORMAL     = 0;
    localparam int SLOT_IDLE       = 1;
    localparam int SLOT_BAD_CRC    = 2;
    localparam int SLOT_BAD_HEADER = 3;
    localparam int SLOT_BAD_NUMBER = 4;

    lane_activity_t lane_activity   [LANES];
    int             lane_first_slot [LANES];
    int             lane_first_word [LANES];
    real            lane_lead       [LANES];
    real            lead_override   [longint];
    int             slot_mode       [longint];
    int             number_flip     [longint];
    // A lane whose CRC word is wrong in every crossing (a persistent link
    // fault): a damaged number then has a wrong CRC word as well
    bit             crc_every_crossing [LANES];
    bit             marker_skipped  [longint];

    int  stream_last_slot = 1000000;
    int  number_origin    = 100;
    int  renumber_slot  [$];
    int  renumber_value [$];

    real stop_lane  [$];
    real stop_from  [$];
    real stop_to    [$];

    function automatic longint lane_slot_key(int lane, int slot);
        return longint'(lane) * 64'd1000000 + longint'(slot + 100000);
    endfunction

    function automatic longint marker_edge(int slot);
        return marker_origin + 25 * slot;
    endfunction

    function automatic longint cycle0_edge(int slot);
        return marker_edge(slot) + schedule_offset + 3;
    endfunction

    function automatic real slot_lead(int lane, int slot);
        longint key = lane_slot_key(lane, slot);
        if (lead_override.exists(key))
            return lead_override[key];
        return lane_lead[lane];
    endfunction

    function automatic real header_time(int lane, int slot);
        return edge_time(real'(cycle0_edge(slot))) - slot_lead(lane, slot) * period;
    endfunction

    // Word spacing of a slot in core cycles: 2.5, less when the next header
    // comes early
    function automatic real slot_spacing(int lane, int slot);
        real spacing;
        spacing = (header_time(lane, slot + 1) - header_time(lane, slot)) / (10.0 * period);
        return (spacing > 2.5) ? 2.5 : spacing;
    endfunction

    // From a slot on, a lead may rise by at most seven cycles a crossing
    function automatic void ramp_after(int lane, int slot, real from_lead);
        real limit;
        for (int step = 1; step < 10; step++) begin
            limit = from_lead + 7.0 * step;
            if (slot_lead(lane, slot + step) <= limit)
                break;
            lead_override[lane_slot_key(lane, slot + step)] = limit;
        end
    endfunction

    function automatic void late_once(int lane, int slot, real lead);
        lead_override[lane_slot_key(lane, slot)] = lead;
        ramp_after(lane, slot, lead);
    endfunction

    function automatic int lane_slot_mode(int lane, int slot);
        longint key = lane_slot_key(lane, slot);
        if (slot > stream_last_slot)
            return SLOT_IDLE;
        if (slot_mode.exists(key))
            return slot_mode[key];
        return SLOT_NORMAL;
    endfunction

    function automatic logic [11:0] slot_number(int slot);
        int value;
        value = number_origin + slot;
        for (int index = 0; index < renumber_slot.size(); index++)
            if (slot >= renumber_slot[index])
                value = renumber_value[index] + (slot - renumber_slot[index]);
        return 12'(value);
    endfunction

    function automatic bit lane_stopped(int lane, real when);
        for (int index = 0; index < stop_lane.size(); index++)
            if (int'(stop_lane[index]) == lane && when >= stop_from[index] && when < stop_to[index])
                return 1'b1;
        return 1'b0;
    endfunction

    // Pause: every lane idle while releases go on
    function automatic void pause_slots(int first, int count);
        for (int slot = first; slot < first + count; slot++)
            for (int lane = 0; lane < LANES; lane++)
                slot_mode[lane_slot_key(lane, slot)] = SLOT_IDLE;
    endfunction

    // ========================================================================
    // Tower patterns and words sent
    // ========================================================================

    localparam int PATTERN_RANDOM = 0;
    localparam int PATTERN_EDGES  = 1;

    int          pattern_kind = PATTERN_RANDOM;
    primitives_t directed_primitives [longint];

    crossing_words_t sent_words [longint];
    bit              sent_bad   [longint];

    function automatic longint sent_key(int lane, logic [11:0] number);
        return longint'(lane) * 64'd4096 + longint'(number);
    endfunction

    function automatic logic [7:0] random_raw();
        int pick;
        pick = $urandom_range(0, 99);
        if (pick < 20)
            return 8'($urandom_range(0, 12));
        if (pick < 60)
            return 8'($urandom_range(13, 80));
        if (pick < 92)
            return 8'($urandom_range(81, 254));
        if (pick < 96)
            return 8'd254;
        return 8'd255;
    endfunction

    // Values at the pedestal, the thresholds and the clamp
    function automatic logic [7:0] edge_raw();
        logic [7:0] choices [16] = '{8'd0, 8'd7, 8'd8, 8'd9, 8'd23, 8'd24, 8'd25, 8'd71,
                                     8'd72, 8'd73, 8'd167, 8'd168, 8'd169, 8'd253, 8'd254, 8'd255};
        if ($urandom_range(0, 3) == 0)
            return random_raw();
        return choices[$urandom_range(0, 15)];
    endfunction

    function automatic primitives_t slot_primitives(int lane, int slot);
        primitives_t primitives;
        longint      key = lane_slot_key(lane, slot);
        if (directed_primitives.exists(key))
            return directed_primitives[key];
        for (int tower = 0; tower < TOWERS; tower++) begin
            primitives[tower][7:0]  = (pattern_kind == PATTERN_EDGES) ? edge_raw() : random_raw();
            primitives[tower][8]    = 1'($urandom_range(0, 1));
            primitives[tower][15:9] = '0;
        end
        return primitives;
    endfunction

    function automatic crossing_words_t slot_words(int lane, int slot);
        crossing_words_t words;
        logic [11:0]     number;
        bit              bad;
        number = slot_number(slot);
        bad    = lane_slot_mode(lane, slot) inside {SLOT_BAD_CRC, SLOT_BAD_NUMBER};
        words  = build_crossing(number, slot_primitives(lane, slot),
                                lane_slot_mode(lane, slot) == SLOT_BAD_CRC ||
                                (lane_slot_mode(lane, slot) == SLOT_BAD_NUMBER && crc_every_crossing[lane]));

        // One crossing-number bit flipped (bit 5 unless set otherwise) after
        // the CRC word was formed over the true header
        if (lane_slot_mode(lane, slot) == SLOT_BAD_NUMBER)
            words[0][44 + (number_flip.exists(lane_slot_key(lane, slot)) ? number_flip[lane_slot_key(lane, slot)] : 5)] ^= 1'b1;
        if (lane_slot_mode(lane, slot) == SLOT_BAD_HEADER)
            words[0][63:56] = FRAMING_BYTE ^ 8'h01;
        else if (lane_slot_mode(lane, slot) != SLOT_IDLE) begin
            sent_words[sent_key(lane, number)] = words;
            sent_bad[sent_key(lane, number)]   = bad;
        end
        return words;
    endfunction

    // Headers that the receiver framing writes to the buffer, from the
    // words each lane really sent: 1 written, 0 sampled but not written
    bit header_written [longint];

    function automatic bit slot_written(int lane, int slot);
        longint key = lane_slot_key(lane, slot);
        return header_written.exists(key) && header_written[key];
    endfunction

    // Recent rising edges of each lane clock, oldest first, with the word
    // that each one sampled (lane_slot_key x 16 + word, or -1 when idle)
    localparam int EDGE_HISTORY = 96;

    real    edge_times [LANES][$];
    longint edge_words [LANES][$];

    function automatic longint word_key(int lane, int slot, int word);
        return lane_slot_key(lane, slot) * 16 + longint'(word);
    endfunction

    function automatic void log_lane_edge(int lane, real when, longint word);
        edge_times[lane].push_back(when);
        edge_words[lane].push_back(word);
        if (edge_times[lane].size() > EDGE_HISTORY) begin
            void'(edge_times[lane].pop_front());
            void'(edge_words[lane].pop_front());
        end
    endfunction

    // ========================================================================
    // Crossings around a lane reset
    // ========================================================================

    // A word sampled at a lane edge is written two lane edges later, and the
    // words sampled up to the first edge after the reset falls are the last
    // written. The lane raises its clear request on the fourth edge. A write
    // or the request shows at the head from the first core edge more than
    // two cycles after it, so the head is empty from that edge after the
    // request. Lane edges a fifth of a cycle or less from a core edge leave
    // that edge open.
    localparam real EDGE_CLEARANCE = 0.2;

    function automatic longint head_edge(real when);
        return longint'($floor(when / period + 2.5)) + 1;
    endfunction

    function automatic bit clear_of_core_edges(real when);
        real position;
        position = when / period + 0.5;
        position = position - $floor(position);
        return position >= EDGE_CLEARANCE && position <= 1.0 - EDGE_CLEARANCE;
    endfunction

    // Cycle in which data word k is read: ceil(2.5 k) + 1, the CRC word in 24
    function automatic int word_cycle(int word);
        return (word == LANE_WORDS - 1) ? 24 : (5 * word + 1) / 2 + 1;
    endfunction

    // Edge at which a word reaches the head, or never when it was sampled
    // after the last written edge (an index into the lane's edge log)
    localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

    function automatic longint word_arrival(int lane, int slot, int word, int last_written, ref bit settled);
        longint key;
        key = word_key(lane, slot, word);
        for (int index = 0; index <= last_written; index++)
            if (edge_words[lane][index] == key) begin
                settled = settled && clear_of_core_edges(edge_times[lane][index + 2]);
                return head_edge(edge_times[lane][index + 2]);
            end
        return NEVER;
    endfunction

    // Progress of one crossing. A crossing whose cycle 0 comes within two
    // cycles of the clear is left open as well.
    function automatic int progress_around_reset(int lane, int slot, int last_written, longint clear,
                                                 ref bit settled);
        longint start;
        longint due;
        start   = cycle0_edge(slot);
        settled = settled && (start < clear - 2 || start > clear + 1);
        if (start >= clear - 1 || !slot_written(lane, slot))
            return 0;
        if (word_arrival(lane, slot, 0, last_written, settled) > start)
            return 0;
        for (int word = 1; word < LANE_WORDS; word++) begin
            due = start + longint'(word_cycle(word));
            if (due >= clear || word_arrival(lane, slot, word, last_written, settled) > due)
                return word;
        end
        return LANE_WORDS;
    endfunction

    // ========================================================================
    // Configuration shadow
    // ========================================================================

    pair_settings_t settings        [PAIRS];
    logic [127:0]   lookup          [PAIRS][256];
    bit             lookup_written  [PAIRS][256];
    logic [15:0]    staging         [7];
    bit             staging_known   [7];
    int             release_offset  = 16;

    // Page and lane-enable writes, with the window in which each took effect
    int  change_pair  [$];
    int  change_kind  [$];
    int  change_value [$];
    real change_from  [$];
    real change_to    [$];

    localparam int CHANGE_PAGE   = 0;
    localparam int CHANGE_ENABLE = 1;

    function automatic pair_settings_t default_settings();
        pair_settings_t value;
        value             = '0;
        value.pedestal    = DEFAULT_PEDESTAL;
        value.em_thr_lo   = DEFAULT_EM_THR_LO;
        value.thr_mid     = DEFAULT_THR_MID;
        value.had_thr_hi  = DEFAULT_HAD_THR_HI;
        value.had_veto    = DEFAULT_HAD_VETO[7:0];
        value.lane_enable = DEFAULT_LANE_ENABLE[1:0];
        return value;
    endfunction

    function automatic void core_defaults();
        for (int pair = 0; pair < PAIRS; pair++)
            settings[pair] = default_settings();
        for (int part = 0; part < 7; part++)
            staging_known[part] = 1'b0;
        release_offset = 16;
        change_pair.delete();
        change_kind.delete();
        change_value.delete();
        change_from.delete();
        change_to.delete();
    endfunction

    // Bit v of the answer is set when value v is possible at that time
    function automatic logic [15:0] values_at(int pair, int kind, real when);
        logic [15:0] possible;
        possible = (kind == CHANGE_PAGE) ? 16'h0001 : 16'h0008;
        for (int index = 0; index < change_pair.size(); index++) begin
            if (change_pair[index] != pair || change_kind[index] != kind)
                continue;
            if (when > change_to[index])
                possible = 16'h0001 << change_value[index];
            else if (when >= change_from[index])
                possible = possible | (16'h0001 << change_value[index]);
        end
        return possible;
    endfunction

    // Shadow update for a completed register or lookup write
    function automatic void shadow_write(logic [15:0] address, logic [15:0] data, real start_time);
        int pair;
        int offset;
        int word;
        int part;
        if (address == TOP_RELEASE_OFFSET) begin
            release_offset = int'(data[5:0]);
        end else if (address[15:11] == 5'b00010) begin
            pair   = int'(address[10:8]);
            offset = int'(address[7:0]);
            if (offset < 16)
                settings[pair].noise_cut[offset] = data;
            else if (offset == int'(PAIR_PEDESTAL))
                settings[pair].pedestal = data;
            else if (offset == int'(PAIR_EM_THR_LO))
                settings[pair].em_thr_lo = data;
            else if (offset == int'(PAIR_THR_MID))
                settings[pair].thr_mid = data;
            else if (offset == int'(PAIR_HAD_THR_HI))
                settings[pair].had_thr_hi = data;
            else if (offset == int'(PAIR_HAD_VETO))
                settings[pair].had_veto = data[7:0];
            else if (offset == int'(PAIR_PAGE) || offset == int'(PAIR_LANE_ENABLE)) begin
                change_pair.push_back(pair);
                change_kind.push_back(offset == int'(PAIR_PAGE) ? CHANGE_PAGE : CHANGE_ENABLE);
                change_value.push_back(offset == int'(PAIR_PAGE) ? int'(data[3:0]) : int'(data[1:0]));
                change_from.push_back(start_time);
                change_to.push_back($realtime);
                if (offset == int'(PAIR_LANE_ENABLE))
                    settings[pair].lane_enable = data[1:0];
            end
        end else if (address[15:14] == 2'b10) begin
            pair = int'(address[13:11]);
            word = int'(address[10:3]);
            part = int'(address[2:0]);

            if (part < 7) begin
                staging[part]       = data;
                staging_known[part] = 1'b1;
            end else begin
                for (int index = 0; index < 7; index++)
                    if (!staging_known[index])
                        fail($sformatf("bench wrote lookup %0d word %0d with an unknown staging part", pair, word));
                lookup[pair][word]         = {data, staging[6], staging[5], staging[4],
                                              staging[3], staging[2], staging[1], staging[0]};
                lookup_written[pair][word] = 1'b1;
            end
        end
    endfunction

    // ========================================================================
    // Releases
    // ========================================================================

    class release_record;
        longint         marker_edge;
        longint         release_edge;
        longint         header_edge;
        int             slot;
        int             offset;
        int             epoch;
        bit             epoch_first;
        bit             drain_first;
        bit             drain_second;
        real            previous_release;
        pair_settings_t settings [PAIRS];
        bit             cancelled;
        bit             optional;
        bit             framed;
        logic [11:0]    crossing;
    endclass

    release_record releases [$];
    int            epoch              = 0;
    real           last_release_time  = -1.0;
    bit            epoch_started      = 1'b0;

    // Lane progress allowed by the scenario, as a mask of values 0 to 10
    localparam logic [10:0] PROGRESS_ON_TIME = 11'b100_0000_0000;
    localparam logic [10:0] PROGRESS_LATE    = 11'b000_0000_0001;
    localparam logic [10:0] PROGRESS_EITHER  = 11'b100_0000_0001;
    localparam logic [10:0] PROGRESS_ANY     = 11'b111_1111_1111;

    logic [10:0] progress_override [longint];
    int          observed_progress [longint];

    // A header is written two lane cycles after it is sampled and reaches
    // the head two or three core cycles later, so it is surely on time at
    // cycle 0 with a lead above 2 + 2 s and surely late at 1 + 2 s or less,
    // s being the lane cycle in core cycles; a quarter cycle is kept clear.
    function automatic real on_time_lead(int lane, int slot);
        return 2.25 + 2.0 * slot_spacing(lane, slot);
    endfunction

    function automatic real late_lead(int lane, int slot);
        return 0.75 + 2.0 * slot_spacing(lane, slot);
    endfunction

    // Lanes are planned against schedule_offset, so a release at another
    // offset moves cycle 0 and every lead with it
    function automatic real release_lead(int lane, release_record record);
        return slot_lead(lane, record.slot) + real'(record.offset - schedule_offset);
    endfunction

    int late_count [LANES];
    int crc_count  [LANES];
    int frames_checked   = 0;
    int ambiguous_lanes  = 0;
    int worst_latency    = 0;
    int frame_start_edges [$];

    function automatic void clear_lane_counts(int lane);
        late_count[lane] = 0;
        crc_count[lane]  = 0;
    endfunction

    function automatic void allow_progress(int lane, int slot, logic [10:0] mask);
        progress_override[lane_slot_key(lane, slot)] = mask;
    endfunction

    // A header whose number has bit 'flip' inverted: its crossing is late
    function automatic void damage_number(int lane, int slot, int flip);
        slot_mode[lane_slot_key(lane, slot)]   = SLOT_BAD_NUMBER;
        number_flip[lane_slot_key(lane, slot)] = flip;
        allow_progress(lane, slot, PROGRESS_LATE);
    endfunction

    // A lane disabled in every possible enable value is late; one enabled in
    // some and disabled in others may be either
    function automatic logic [10:0] enable_mask(logic [10:0] mask, logic [15:0] enables, int side);
        bit enabled_somewhere  = 1'b0;
        bit disabled_somewhere = 1'b0;
        for (int value = 0; value < 4; value++) begin
            if (!enables[value])
                continue;
            if (value[side])
                enabled_somewhere = 1'b1;
            else
                disabled_somewhere = 1'b1;
        end
        if (!enabled_somewhere)
            return PROGRESS_LATE;
        if (disabled_somewhere)
            return mask | PROGRESS_LATE;
        return mask;
    endfunction

    function automatic logic [10:0] lane_progress_mask(release_record record, int lane, logic [11:0] crossing);
        int          pair;
        int          side;
        real         lead;
        logic [10:0] mask;
        logic [15:0] enables;
        longint      key;

        pair = lane / 2;
        side = lane % 2;
        key  = lane_slot_key(lane, record.slot);

        // Crossing that the lane did not send for this slot
        if (lane_activity[lane] != LANE_STREAM || record.slot < lane_first_slot[lane])
            return PROGRESS_LATE;
        if (lane_slot_mode(lane, record.slot) inside {SLOT_IDLE, SLOT_BAD_HEADER} || slot_number(record.slot) != crossing)
            return PROGRESS_LATE;

        // Scenario override, a header the framing did not write, else the
        // lead of the header
        if (progress_override.exists(key))
            mask = progress_override[key];
        else if (!slot_written(lane, record.slot))
            mask = PROGRESS_LATE;
        else begin
            lead = release_lead(lane, record);
            if (lead >= on_time_lead(lane, record.slot))
                mask = PROGRESS_ON_TIME;
            else if (lead <= late_lead(lane, record.slot))
                mask = PROGRESS_LATE;
            else
                mask = PROGRESS_EITHER;
        end
        // Before the first release after a core reset or a stopped grid
        // every word at a head is dropped. A header that reaches its head
        // only in cycle 0 of that release may still be on time, and a lane
        // so early that the next header reached its head before that cycle
        // loses it too.
        lead = release_lead(lane, record);
        if (record.drain_first && lead >= 9.0)
            mask = PROGRESS_LATE;
        else if (record.drain_first)
            mask = mask | PROGRESS_LATE;
        else if (record.drain_second && lead >= CROSSING_CYCLES + 9.25)
            mask = PROGRESS_LATE;
        else if (record.drain_second && lead > CROSSING_CYCLES + 5.75)
            mask = mask | PROGRESS_LATE;

        // Lane enable at cycle 0
        enables = values_at(pair, CHANGE_ENABLE, edge_time(real'(record.release_edge + 1)));
        mask    = enable_mask(mask, enables, side);
        return mask;
    endfunction

    function automatic lookup_page_t page_words(int pair, int page);
        lookup_page_t words;
        for (int ring = 0; ring < RINGS; ring++)
            words[ring] = lookup[pair][16 * page + ring];
        return words;
    endfunction

    // A ring whose lookup word was never written may only be used when both
    // noise cuts force its towers to zero
    function automatic bit page_usable(int pair, int page, pair_settings_t pair_settings);
        for (int ring = 0; ring < RINGS; ring++)
            if (!lookup_written[pair][16 * page + ring] && pair_settings.noise_cut[ring] != 16'hFFFF)
                return 1'b0;
        return 1'b1;
    endfunction

    function automatic crossing_words_t lane_words_of(int lane, logic [11:0] crossing);
        if (sent_words.exists(sent_key(lane, crossing)))
            return sent_words[sent_key(lane, crossing)];
        return '0;
    endfunction

    function automatic bit lane_bad_crc(int lane, logic [11:0] crossing);
        if (sent_bad.exists(sent_key(lane, crossing)))
            return sent_bad[sent_key(lane, crossing)];
        return 1'b0;
    endfunction

    function automatic bit pair_matches(frame_t frame, int pair, bank_words_t bank,
                                        logic [1:0] late, logic [1:0] crc);
        int slot;
        for (int word = 0; word < BANK_WORDS; word++) begin
            slot = 8 * word + pair;
            if (frame[1 + 2 * slot] !== bank[word][31:0] || frame[2 + 2 * slot] !== bank[word][63:32])
                return 1'b0;
        end
        if (frame[0][2 * pair +: 2] !== (late | crc))
            return 1'b0;
        if (frame[129][2 * pair +: 2] !== crc)
            return 1'b0;
        return 1'b1;
    endfunction

    function automatic void report_pair(frame_t frame, int pair, bank_words_t bank,
                                        logic [1:0] late, logic [1:0] crc, logic [11:0] crossing,
                                        int page, int em_progress, int had_progress);
        int slot;
        fail($sformatf("crossing %0d partition %0d matches no allowed case; nearest: page %0d, progress em %0d had %0d",
                       crossing, pair, page, em_progress, had_progress));
        if (frame[0][2 * pair +: 2] !== (late | crc))
            $display("      header flags %b, expected %b", frame[0][2 * pair +: 2], late | crc);
        if (frame[129][2 * pair +: 2] !== crc)
            $display("      trailer crc flags %b, expected %b", frame[129][2 * pair +: 2], crc);
        for (int word = 0; word < BANK_WORDS; word++) begin
            slot = 8 * word + pair;
            if ({frame[2 + 2 * slot], frame[1 + 2 * slot]} !== bank[word])
                $display("      bank word %0d: got %h expected %h", word,
                         {frame[2 + 2 * slot], frame[1 + 2 * slot]}, bank[word]);
        end
    endfunction

    function automatic release_record find_release(longint header_edge);
        foreach (releases[index])
            if (releases[index].header_edge == header_edge && !releases[index].framed)
                return releases[index];
        return null;
    endfunction

    // The release whose header is due at this edge; a frame that starts at
    // any other edge belongs to no release
    function automatic release_record claim_release(int port, longint start_edge, logic [31:0] header);
        release_record record;
        record = find_release(start_edge);
        if (record == null) begin
            fail($sformatf("port %0d: frame with header %h at edge %0d belongs to no release", port, header, start_edge));
            return null;
        end
        record.framed = 1'b1;
        return record;
    endfunction

    // A frame cut by a resynchronization: only lanes that were surely late
    // can be counted
    int frames_cut = 0;

    function automatic void count_cut_frame(release_record record);
        logic [10:0] mask;
        if (record == null || record.cancelled)
            return;
        frames_cut++;
        for (int lane = 0; lane < LANES; lane++) begin
            mask = lane_progress_mask(record, lane, slot_number(record.slot));
            if (mask == PROGRESS_LATE)
                late_count[lane]++;
            else
                fail($sformatf("bench: frame of slot %0d cut while lane %0d may have had data", record.slot, lane));
        end
    endfunction

    function automatic void check_frame(int port, release_record record, frame_t frame);
        logic [11:0]   crossing;
        logic [15:0]   crc_flags;
        logic [15:0]   pages;
        logic [10:0]   em_mask;
        logic [10:0]   had_mask;
        bank_words_t   bank;
        bit            found;
        int            latency;

        if (record == null || record.cancelled)
            return;
        frames_checked++;
        frame_start_edges.push_back(int'(record.header_edge));

        // Header crossing and port
        crossing = frame[0][31:20];
        if (!(crossing == slot_number(record.slot) || (record.epoch_first && crossing == 12'd1))) begin
            fail($sformatf("port %0d: crossing %0d in the header, expected %0d%s", port, crossing,
                           slot_number(record.slot), record.epoch_first ? " or 1" : ""));
            $display("      header %h", frame[0]);
            return;
        end
        record.crossing = crossing;
        if (output_port(crossing) != port || int'(frame[0][19:17]) != port)
            fail($sformatf("crossing %0d came out on port %0d with port field %0d", crossing, port, frame[0][19:17]));

        // Partitions
        crc_flags = '0;
        for (int pair = 0; pair < PAIRS; pair++) begin
            int first_page;
            int first_em;
            int first_had;
            found      = 1'b0;
            first_page = -1;
            if (record.epoch_first)
                pages = values_at(pair, CHANGE_PAGE, edge_time(real'(record.release_edge))) | 16'h0001;
            else
                pages = values_at(pair, CHANGE_PAGE, record.previous_release);
            em_mask  = lane_progress_mask(record, 2 * pair, crossing);
            had_mask = lane_progress_mask(record, 2 * pair + 1, crossing);
            first_em  = 0;
            first_had = 0;
            for (int value = 10; value >= 0; value--) begin
                if (em_mask[value])  first_em  = value;
                if (had_mask[value]) first_had = value;
            end
            for (int page = 0; page < PAGES && !found; page++) begin
                if (!pages[page])
                    continue;
                if (first_page < 0)
                    first_page = page;
                for (int em = 10; em >= 0 && !found; em--) begin
                    if (!em_mask[em])
                        continue;
                    for (int had = 10; had >= 0 && !found; had--) begin
                        logic [1:0] late;
                        logic [1:0] crc;
                        if (!had_mask[had])
                            continue;
                        late = {had < 10, em < 10};
                        crc  = {had == 10 && lane_bad_crc(2 * pair + 1, crossing),
                                em == 10 && lane_bad_crc(2 * pair, crossing)};
                        bank = pair_bank_words(lane_words_of(2 * pair, crossing),
                                               lane_words_of(2 * pair + 1, crossing),
                                               em, had, record.settings[pair], page_words(pair, page));
                        if (pair_matches(frame, pair, bank, late, crc)) begin
                            found = 1'b1;
                            if ((em > 0 || had > 0) && !page_usable(pair, page, record.settings[pair]))
                                fail($sformatf("bench used unwritten lookup words of partition %0d page %0d", pair, page));
                            if ($countones(em_mask) > 1 || $countones(had_mask) > 1)
                                ambiguous_lanes++;
                            observed_progress[lane_slot_key(2 * pair, record.slot)]     = em;
                            observed_progress[lane_slot_key(2 * pair + 1, record.slot)] = had;
                            late_count[2 * pair]     += (em < 10);
                            late_count[2 * pair + 1] += (had < 10);
                            crc_count[2 * pair]      += crc[0];
                            crc_count[2 * pair + 1]  += crc[1];
                            crc_flags[2 * pair +: 2] = crc;
                        end
                    end
                end
            end
            if (!found) begin
                logic [1:0] late;
                logic [1:0] crc;
                late = {first_had < 10, first_em < 10};
                crc  = {first_had == 10 && lane_bad_crc(2 * pair + 1, crossing),
                        first_em == 10 && lane_bad_crc(2 * pair, crossing)};
                bank = pair_bank_words(lane_words_of(2 * pair, crossing), lane_words_of(2 * pair + 1, crossing),
                                       first_em, first_had, record.settings[pair],
                                       page_words(pair, first_page < 0 ? 0 : first_page));
                report_pair(frame, pair, bank, late, crc, crossing, first_page, first_em, first_had);
                $display("      slot %0d, leads em %0.2f had %0.2f, headers written em %b had %b", record.slot,
                         slot_lead(2 * pair, record.slot), slot_lead(2 * pair + 1, record.slot),
                         slot_written(2 * pair, record.slot), slot_written(2 * pair + 1, record.slot));
            end
        end

        // Header summary and trailer
        if (frame[0][16] !== |crc_flags)
            fail($sformatf("crossing %0d: header CRC summary %b, expected %b", crossing, frame[0][16], |crc_flags));
        latency = int'(frame[129][31:24]);
        if (latency > worst_latency)
            worst_latency = latency;
        if (latency != RELEASE_TO_BANK)
            fail($sformatf("crossing %0d: release to bank %0d cycles, expected %0d", crossing, latency, RELEASE_TO_BANK));
        if (frame[129][23:16] !== 8'd0)
            fail($sformatf("crossing %0d: trailer bits [23:16] are %h", crossing, frame[129][23:16]));
    endfunction

    // Every release that is due has produced its frame
    function automatic void check_missing_frames(longint now);
        foreach (releases[index])
            if (!releases[index].framed && !releases[index].cancelled && !releases[index].optional &&
                releases[index].header_edge + 2 < now) begin
                fail($sformatf("release of slot %0d (marker edge %0d) gave no frame at edge %0d",
                               releases[index].slot, releases[index].marker_edge, releases[index].header_edge));
                releases[index].framed = 1'b1;
            end
    endfunction

endpackage
