// ============================================================================
// lane_receiver.sv
// Lane framing, position count and CRC-32 check
// ============================================================================

module lane_receiver
    import ttb_pair_pkg::*;
(
    input  logic        clk,
    input  logic        rst,
    input  logic [63:0] data,
    input  logic        valid,
    output logic        write_valid,
    output logic [63:0] write_word,
    output logic        write_header,
    output logic        write_crc_error,
    output logic        locked
);

    typedef enum logic [1:0] {
        HUNT,
        VERIFY,
        LOCK
    } frame_state_t;

    logic [63:0]              input_word;
    logic                     input_valid;
    frame_state_t             state;
    logic [1:0]               header_count;
    logic [3:0]               position;
    logic                     crossing_written;
    logic [31:0]              crc;
    logic [11:0]              next_number;
    logic                     sequence_known;
    logic [3:0]               gap_count;
    logic [11:0]              follow_number;
    logic                     follow_known;
    logic [11:0]              second_number;
    logic                     second_known;
    logic                     frame_unchecked;

    logic                     framing_byte;
    logic                     first_word;
    logic                     last_word;
    logic                     header_good;
    logic                     header_written;
    logic                     crc_mismatch;
    logic [11:0]              header_number;
    logic                     follows;
    logic                     follows_second;
    logic                     in_sequence;
    logic                     number_checked;
    logic                     gap_crossing;
    logic [11:0]              follow_next;

    // Input registers
    always_ff @(posedge clk) begin
        input_word <= data;
        if (rst)
            input_valid <= 1'b0;
        else
            input_valid <= valid;
    end

    // Word position
    assign framing_byte   = input_word[63:56] == FRAMING_BYTE;
    assign first_word     = (state == HUNT) ? framing_byte : (position == 4'd0);
    assign last_word      = (state != HUNT) && (position == 4'(LAST_POSITION));
    assign header_good    = first_word && framing_byte;
    assign header_written = header_good && ((state == LOCK) || ((state == VERIFY) && (header_count == 2'd2)));

    // Framing
    always_ff @(posedge clk) begin
        if (rst) begin
            state            <= HUNT;
            header_count     <= 2'd0;
            position         <= 4'd0;
            crossing_written <= 1'b0;
        end else if (input_valid) begin
            position <= (first_word || last_word) ? 4'(!last_word) : position + 4'd1;

            case (state)
                HUNT: begin
                    if (framing_byte) begin
                        state        <= VERIFY;
                        header_count <= 2'd1;
                    end
                end
                VERIFY: begin
                    if (first_word) begin
                        if (!framing_byte) begin
                            state        <= HUNT;
                            header_count <= 2'd0;
                        end else if (header_count == 2'd2) begin
                            state        <= LOCK;
                            header_count <= 2'd0;
                        end else begin
                            header_count <= header_count + 2'd1;
                        end
                    end
                end
                default: begin
                    if (first_word) begin
                        if (framing_byte) begin
                            header_count <= 2'd0;
                        end else if (header_count == 2'd2) begin
                            state        <= HUNT;
                            header_count <= 2'd0;
                        end else begin
                            header_count <= header_count + 2'd1;
                        end
                    end
                end
            endcase

            if (first_word)
                crossing_written <= header_written;
        end
    end

    // CRC over words 0 to 8
    always_ff @(posedge clk) begin
        if (input_valid)
            crc <= crc32_word(first_word ? CRC_INITIAL : crc, input_word);
    end

    assign crc_mismatch = input_word[31:0] != ~crc;

    // Crossing-number sequence
    // Ten idle lane cycles between crossings stand for one crossing not
    // sent. A header is in sequence when its number is the one expected
    // next, or follows that of the header before it (one more, and one more
    // for each crossing not sent between them), or that of the header two
    // before it (two more, and one more for each crossing not sent since).
    // An in-sequence header sets the number expected next, and so does a
    // crossing whose header had the framing byte but was out of sequence,
    // once it passes the CRC check (follow_number holds that header's number
    // plus one from the header to the CRC word). A damaged number fails the
    // CRC check, so it never sets the number expected, and the header after
    // it is two more than the header before the damaged one
    // (second_number), whether or not the lane's CRC check passes
    // (specification, section 3.3).
    assign header_number  = input_word[55:44];
    assign follows        = follow_known && ((header_number ^ follow_number) == 12'd0);
    assign follows_second = second_known && (header_number == second_number);
    assign in_sequence    = (sequence_known && ((header_number ^ next_number) == 12'd0)) || follows || follows_second;
    assign number_checked = input_valid && last_word && frame_unchecked && (input_word[31:0] == ~crc);
    assign gap_crossing   = !input_valid && (position == 4'd0) && (gap_count == 4'd9);
    assign follow_next    = header_number + 12'd1;

    always_ff @(posedge clk) begin
        if (rst || (state == HUNT)) begin
            sequence_known <= 1'b0;
            gap_count      <= 4'd0;
        end else begin
            sequence_known <= sequence_known || (input_valid && first_word && in_sequence) || number_checked;
            if (input_valid && first_word)
                gap_count <= 4'd0;
            else if (!input_valid && (position == 4'd0))
                gap_count <= gap_crossing ? 4'd0 : gap_count + 4'd1;
        end

        if (rst) begin
            follow_known <= 1'b0;
            second_known <= 1'b0;
        end else if (input_valid && first_word) begin
            follow_known <= header_good;
            second_known <= follow_known;
        end

        if (input_valid && first_word)
            frame_unchecked <= header_good && !in_sequence;

        if ((input_valid && first_word) || gap_crossing) begin
            follow_number <= (input_valid && first_word) ? follow_next : follow_number + 12'd1;
            second_number <= (input_valid && first_word) ? follow_number + 12'd1 : second_number + 12'd1;
        end

        if ((input_valid && first_word) || gap_crossing || number_checked)
            next_number <= number_checked ? follow_number
                         : (input_valid && first_word && in_sequence) ? follow_next : next_number + 12'd1;
    end

    // Write stage
    // On a header the CRC-error tag marks a number out of sequence.
    always_ff @(posedge clk) begin
        write_word      <= input_word;
        write_header    <= first_word;
        write_crc_error <= first_word ? !in_sequence : (last_word && crc_mismatch);
        if (rst)
            write_valid <= 1'b0;
        else
            write_valid <= input_valid && (first_word ? header_written : crossing_written);
    end

    // Lock flag, a register of its own because the core samples it
    always_ff @(posedge clk) begin
        if (rst)
            locked <= 1'b0;
        else
            locked <= state == LOCK;
    end

endmodule
