// ----------------------------------------------------------------------------
// tx_framer.sv : TOH insertion, B1 and B2, scrambling
// ----------------------------------------------------------------------------
module tx_framer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    // line configuration
    input  logic        cfg_valid,
    input  logic [11:0] cfg_enable,

    // byte stream from the pointer generator
    input  logic [7:0]  stream_data,
    input  logic        stream_framed,
    input  logic [3:0]  stream_row,
    input  logic [6:0]  stream_group,
    input  logic [3:0]  stream_index,
    input  logic [3:0]  slot,

    // transmit overhead buffer, port A
    output logic        a_men,
    output logic        a_ren,
    output logic        a_wen,
    output logic [7:0]  a_addr,
    output logic [31:0] a_bm,
    input  logic [31:0] a_dout,

    // line
    output logic [7:0]  tx_data,
    output logic        tx_toggle
);

    // ------------------------------------------------------------------------
    // Section overhead values and places
    // ------------------------------------------------------------------------
    localparam logic [7:0] A1             = 8'hF6;
    localparam logic [7:0] A2             = 8'h28;
    localparam logic [6:0] TOH_GROUPS     = 7'd3;
    localparam logic [6:0] A2_GROUP       = 7'd1;
    localparam logic [3:0] B1_ROW         = 4'd1;
    localparam logic [3:0] RSOH_ROWS      = 4'd3;
    localparam logic [3:0] POINTER_ROW    = 4'd3;
    localparam logic [3:0] B2_ROW         = 4'd4;
    localparam logic [3:0] LAST_ROW       = 4'd8;
    localparam logic [6:0] SCRAMBLE_GROUP = 7'd3;

    // buffer reads and the last buffer byte of a row (byte 32)
    localparam logic [6:0] WORD0_GROUP    = 7'd3;
    localparam logic [6:0] WORD1_GROUP    = 7'd1;
    localparam logic [6:0] WORD2_GROUP    = 7'd2;
    localparam logic [3:0] WORD2_INDEX    = 4'd4;
    localparam logic [6:0] LAST_GROUP     = 7'd2;
    localparam logic [3:0] LAST_INDEX     = 4'd8;
    localparam int         SLOTS          = 12;

    typedef struct packed {
        logic [7:0] sum;
        logic [7:0] previous;
    } parity_t;

    logic        provisioned;
    logic        line_on;
    logic        overhead_ready;
    logic        half;
    logic        frame_start;
    logic        first_group;
    logic        toh;
    logic        last_toh_byte;
    logic [1:0]  lane;
    logic [7:0]  buffer_byte;
    logic [31:0] overhead_word;
    logic        read_word0;
    logic        read_word1;
    logic        read_word2;
    logic [3:0]  read_row;
    logic [1:0]  read_word;
    logic [6:0]  word_address;
    logic [7:0]  line_byte;
    parity_t     b2_slots [SLOTS];
    parity_t     b2_head;
    parity_t     b2_next;
    logic        b2_counted;
    logic [7:0]  b1_sum;
    logic [7:0]  b1_previous;
    logic [7:0]  frame_byte;
    logic        frame_byte_start;
    logic        frame_byte_plain;
    logic        frame_byte_scramble_start;
    logic        tx_frame_start;
    logic [6:0]  scramble_state;
    logic [6:0]  scramble_now;
    logic [14:0] scramble_bits;

    assign provisioned   = cfg_valid && (cfg_enable != '0);
    assign first_group   = (stream_row == '0) && (stream_group == '0);
    assign frame_start   = first_group && (stream_index == '0);
    assign toh           = (stream_group < TOH_GROUPS);
    assign last_toh_byte = (stream_row == LAST_ROW) && (stream_group == LAST_GROUP) && (stream_index == LAST_INDEX);

    // ------------------------------------------------------------------------
    // Line state and transmit toggle
    // ------------------------------------------------------------------------
    // The line starts at a frame start and stops at once when the channels
    // are withdrawn, so it is zero before the root clock gate closes.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_on        <= 1'b0;
            half           <= 1'b0;
            tx_toggle      <= 1'b0;
            overhead_ready <= 1'b0;
        end else begin
            line_on <= provisioned && stream_framed && (line_on || frame_start);

            // A frame reads the half that tx_toggle names at its start, and
            // the core writes the other half.
            if (frame_start) begin
                half <= tx_toggle;
            end

            // Buffer bytes are sent only after the first flip, because the
            // half read before it may hold power-up contents.
            if (line_on && last_toh_byte) begin
                tx_toggle      <= !tx_toggle;
                overhead_ready <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Overhead buffer reads
    // ------------------------------------------------------------------------
    // A word read here reaches overhead_word three bytes later. Word 0 of the
    // next row is read at byte 36, word 1 at byte 12 and word 2 at byte 28,
    // each after the last use of the word before it.
    assign read_word0 = line_on && (stream_group == WORD0_GROUP) && (stream_index == '0) && (stream_row != LAST_ROW);
    assign read_word1 = line_on && (stream_group == WORD1_GROUP) && (stream_index == '0);
    assign read_word2 = line_on && (stream_group == WORD2_GROUP) && (stream_index == WORD2_INDEX);

    always_comb begin
        read_row  = stream_row;
        read_word = 2'd0;
        if (read_word0) begin
            read_row = stream_row + 4'd1;
        end
        if (read_word1) begin
            read_word = 2'd1;
        end
        if (read_word2) begin
            read_word = 2'd2;
        end
    end

    assign word_address = 7'(read_row) * 7'd3 + 7'(read_word);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_men  <= 1'b0;
            a_ren  <= 1'b0;
            a_addr <= '0;
        end else begin
            a_men  <= read_word0 || read_word1 || read_word2;
            a_ren  <= read_word0 || read_word1 || read_word2;
            a_addr <= {half, word_address};
        end
    end

    assign a_wen = 1'b0;
    assign a_bm  = '0;

    // The macro output holds its last word, so it is captured every cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overhead_word <= '0;
        end else begin
            overhead_word <= a_dout;
        end
    end

    // byte lane of TOH column 3 * group + AU-3 number
    assign lane = 2'(stream_group) * 2'd3 + stream_index[3:2];

    always_comb begin
        case (lane)
            2'd0:    buffer_byte = overhead_word[7:0];
            2'd1:    buffer_byte = overhead_word[15:8];
            2'd2:    buffer_byte = overhead_word[23:16];
            default: buffer_byte = overhead_word[31:24];
        endcase
    end

    // ------------------------------------------------------------------------
    // TOH insertion
    // ------------------------------------------------------------------------
    always_comb begin
        line_byte = stream_data;
        if (toh && (stream_row != POINTER_ROW)) begin
            line_byte = 8'h00;
            if (first_group) begin
                line_byte = A1;
            end else if ((stream_row == '0) && (stream_group == A2_GROUP)) begin
                line_byte = A2;
            end else if ((stream_row == B2_ROW) && (stream_group == '0)) begin
                line_byte = b2_head.previous;
            end else if ((stream_row == B1_ROW) && (stream_group == '0) && (stream_index == '0)) begin
                line_byte = b1_previous;
            end else if ((stream_index[1:0] == 2'd0) && overhead_ready) begin
                line_byte = buffer_byte;
            end
        end
    end

    // ------------------------------------------------------------------------
    // B2 parity
    // ------------------------------------------------------------------------
    // one BIP-8 per byte index in the group, RSOH excluded
    assign b2_counted = !(toh && (stream_row < RSOH_ROWS));

    assign b2_head = b2_slots[slot];

    always_comb begin
        b2_next = b2_head;
        if (first_group) begin
            b2_next.previous = b2_head.sum;
            b2_next.sum      = '0;
        end
        if (b2_counted) begin
            b2_next.sum = b2_next.sum ^ line_byte;
        end
    end

    // Each byte index keeps its parity in one slot, clocked only while the
    // add side's count names it, one byte in twelve.
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
        parity_t current;

        regs_bank #(
            .WIDTH ($bits(parity_t))
        ) u_slot (
            .clk       (clk),
            .rst_n     (rst_n),
            .test_mode (test_mode),
            .enable    (slot == 4'(s)),
            .data_in   (b2_next),
            .data_out  (current)
        );

        assign b2_slots[s] = current;
    end

    // ------------------------------------------------------------------------
    // Frame byte register
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_byte                <= '0;
            frame_byte_start          <= 1'b0;
            frame_byte_plain          <= 1'b0;
            frame_byte_scramble_start <= 1'b0;
        end else begin
            frame_byte                <= line_byte;
            frame_byte_start          <= frame_start;
            frame_byte_plain          <= toh && (stream_row == '0);
            frame_byte_scramble_start <= (stream_row == '0) && (stream_group == SCRAMBLE_GROUP) && (stream_index == '0);
        end
    end

    // ------------------------------------------------------------------------
    // Scrambler
    // ------------------------------------------------------------------------
    // Frame-synchronous 1 + x^6 + x^7, all ones at the first byte after the
    // first row's TOH, MSB first. Bits 0 to 7 are the byte sent and bits 8
    // to 14 the next state.
    assign scramble_now = frame_byte_scramble_start ? 7'h7F : scramble_state;

    always_comb begin
        for (int i = 0; i < 7; i++) begin
            scramble_bits[i] = scramble_now[6-i];
        end
        for (int i = 7; i < 15; i++) begin
            scramble_bits[i] = scramble_bits[i-6] ^ scramble_bits[i-7];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scramble_state <= 7'h7F;
        end else begin
            for (int i = 0; i < 7; i++) begin
                scramble_state[6-i] <= scramble_bits[8+i];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Line output
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_data        <= '0;
            tx_frame_start <= 1'b0;
        end else begin
            tx_frame_start <= frame_byte_start;
            if (!line_on || !provisioned) begin
                tx_data <= '0;
            end else if (frame_byte_plain) begin
                tx_data <= frame_byte;
            end else begin
                for (int i = 0; i < 8; i++) begin
                    tx_data[7-i] <= frame_byte[7-i] ^ scramble_bits[i];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // B1 parity
    // ------------------------------------------------------------------------
    // over the scrambled frame as sent
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            b1_sum <= '0;
        end else if (tx_frame_start) begin
            b1_sum <= tx_data;
        end else begin
            b1_sum <= b1_sum ^ tx_data;
        end
    end

    // loaded once a frame
    regs_bank #(
        .WIDTH (8)
    ) u_b1_previous (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .enable    (tx_frame_start),
        .data_in   (b1_sum),
        .data_out  (b1_previous)
    );

endmodule
