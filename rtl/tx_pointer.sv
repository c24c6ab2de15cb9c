// ----------------------------------------------------------------------------
// tx_pointer.sv : AU pointer generation and B3 insertion
// ----------------------------------------------------------------------------
module tx_pointer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    // line configuration
    input  logic [3:0]  cfg_au4,
    input  logic [11:0] cfg_enable,

    // add bus as received
    input  logic [3:0]  index,
    input  logic [3:0]  slot,
    input  logic        ahead_spe,
    input  logic        ahead_h3,
    input  logic        ahead_stuff,
    input  logic [9:0]  j1_offset,
    input  logic        j1_seen,

    // add bus 48 bytes later
    input  logic        framed,
    input  logic [7:0]  delayed_data,
    input  logic        delayed_j1,
    input  logic [3:0]  delayed_row,
    input  logic [6:0]  delayed_group,

    // byte stream to the framer
    output logic [7:0]  stream_data,
    output logic        stream_framed,
    output logic [3:0]  stream_row,
    output logic [6:0]  stream_group,
    output logic [3:0]  stream_index
);

    // ------------------------------------------------------------------------
    // Pointer coding and places
    // ------------------------------------------------------------------------
    localparam logic [1:0] MODE_NORMAL    = 2'd0;
    localparam logic [1:0] MODE_INCREMENT = 2'd1;
    localparam logic [1:0] MODE_DECREMENT = 2'd2;
    localparam logic [1:0] MODE_NEW       = 2'd3;

    localparam logic [9:0] LAST_OFFSET    = 10'd782;
    localparam logic [9:0] I_BITS         = 10'h2AA;
    localparam logic [9:0] D_BITS         = 10'h155;
    localparam logic [3:0] NDF_NORMAL     = 4'b0110;
    localparam logic [3:0] NDF_ENABLED    = 4'b1001;
    localparam logic [1:0] SS_BITS        = 2'b10;
    localparam logic [7:0] H1_CONCATENATE = 8'h93;
    localparam logic [7:0] H2_CONCATENATE = 8'hFF;
    localparam logic [7:0] ALL_ONES       = 8'hFF;

    localparam logic [3:0] POINTER_ROW    = 4'd3;
    localparam logic [6:0] H1_GROUP       = 7'd0;
    localparam logic [6:0] H2_GROUP       = 7'd1;
    localparam logic [6:0] H3_GROUP       = 7'd2;
    localparam logic [6:0] PAYLOAD_GROUP  = 7'd3;
    localparam logic [6:0] B3_COUNT       = 7'd87;
    localparam logic [6:0] COUNT_LIMIT    = 7'd88;
    localparam int         SLOTS          = 12;

    typedef struct packed {
        logic [9:0] value;
        logic [1:0] mode;
        logic       h3_spe;
        logic [6:0] count;
        logic [7:0] parity;
    } channel_t;

    typedef struct packed {
        logic       restart;
        logic [1:0] mode;
    } follow_t;

    typedef struct packed {
        channel_t   channel;
        logic [7:0] previous;
    } slot_t;

    logic [3:0]  slot_plus_4;
    logic [3:0]  slot_plus_8;
    channel_t    channels [SLOTS];
    channel_t    head;
    channel_t    head_next;
    logic [7:0]  previous_parity [SLOTS];
    logic [7:0]  previous_next;
    follow_t     follow_delay [4];
    follow_t     follow_here;
    follow_t     follow_next;
    logic        au4;
    logic        follow;
    logic        enabled;
    logic [3:0]  enable_bit;
    logic [9:0]  expected;
    logic [9:0]  field;
    logic [15:0] pointer_word;
    logic [1:0]  mode_here;
    logic        pointer_row;
    logic        h3_here;
    logic        stuff_here;
    logic        payload_here;
    logic        vc_byte;
    logic        restart;
    logic        b3_here;
    logic [7:0]  b3_value;
    logic [7:0]  sent;

    assign head = channels[slot];

    // ------------------------------------------------------------------------
    // Channel of the byte
    // ------------------------------------------------------------------------
    // In an AU-4 the state lives in the channel of the group's first byte.
    // The other two bytes follow its decisions through a four-byte delay,
    // because they come four and eight bytes after it.
    assign au4        = cfg_au4[index[1:0]];
    assign follow     = au4 && (index[3:2] != 2'd0);
    assign enable_bit = 4'(index[1:0]) * 4'd3 + (au4 ? 4'd0 : 4'(index[3:2]));
    assign enabled    = cfg_enable[enable_bit];

    assign follow_here = follow_delay[3];
    assign mode_here   = follow ? follow_here.mode : head.mode;

    // ------------------------------------------------------------------------
    // Pointer word
    // ------------------------------------------------------------------------
    always_comb begin
        case (head.mode)
            MODE_INCREMENT: field = head.value ^ I_BITS;
            MODE_DECREMENT: field = head.value ^ D_BITS;
            default:        field = head.value;
        endcase
    end

    assign pointer_word = {(head.mode == MODE_NEW) ? NDF_ENABLED : NDF_NORMAL, SS_BITS, field};

    // J1 offset after this frame's justification
    always_comb begin
        case (head.mode)
            MODE_INCREMENT: expected = (head.value == LAST_OFFSET) ? 10'd0 : head.value + 10'd1;
            MODE_DECREMENT: expected = (head.value == 10'd0) ? LAST_OFFSET : head.value - 10'd1;
            default:        expected = head.value;
        endcase
    end

    // ------------------------------------------------------------------------
    // Byte sent
    // ------------------------------------------------------------------------
    assign pointer_row  = (delayed_row == POINTER_ROW);
    assign h3_here      = pointer_row && (delayed_group == H3_GROUP);
    assign stuff_here   = pointer_row && (delayed_group == PAYLOAD_GROUP);
    assign payload_here = (delayed_group >= PAYLOAD_GROUP);

    // The stuff byte of a positive justification is left out of the VC, and
    // H3 is taken in for a negative one.
    assign vc_byte = (payload_here && !(stuff_here && (mode_here == MODE_INCREMENT)))
                  || (h3_here && (mode_here == MODE_DECREMENT));
    assign restart = follow ? follow_here.restart : (delayed_j1 && vc_byte);
    assign b3_here = !follow && vc_byte && (head.count == B3_COUNT);

    assign follow_next.restart = restart;
    assign follow_next.mode    = mode_here;

    // An AU-4 keeps one parity per byte of the group, in the slots four and
    // eight bytes after the head.
    assign slot_plus_4 = (slot >= 4'd8) ? slot - 4'd8 : slot + 4'd4;
    assign slot_plus_8 = (slot >= 4'd4) ? slot - 4'd4 : slot + 4'd8;

    assign b3_value = au4 ? (previous_parity[slot] ^ previous_parity[slot_plus_4] ^ previous_parity[slot_plus_8])
                          : previous_parity[slot];

    // Disabled channels send AU-AIS, all ones in H1, H2, H3 and payload.
    always_comb begin
        sent = delayed_data;
        if (!enabled && (pointer_row || payload_here)) begin
            sent = ALL_ONES;
        end else if (pointer_row && (delayed_group == H1_GROUP)) begin
            sent = follow ? H1_CONCATENATE : pointer_word[15:8];
        end else if (pointer_row && (delayed_group == H2_GROUP)) begin
            sent = follow ? H2_CONCATENATE : pointer_word[7:0];
        end else if (b3_here) begin
            sent = b3_value;
        end else if (h3_here) begin
            sent = (mode_here == MODE_DECREMENT) ? delayed_data : 8'h00;
        end
    end

    // ------------------------------------------------------------------------
    // Channel state update
    // ------------------------------------------------------------------------
    // A justification wins over a moved J1, so the receiver never takes the
    // stuff byte as payload, and the move goes out with NDF one frame later.
    // A channel that carried no J1 in the last frame is never justified, so
    // an idle channel does not send an increment every frame.
    always_comb begin
        head_next     = head;
        previous_next = previous_parity[slot];

        // justification opportunities of the bus received
        if (ahead_h3) begin
            head_next.h3_spe = ahead_spe;
        end
        if (ahead_stuff) begin
            head_next.value = expected;
            head_next.mode  = MODE_NORMAL;
            if (j1_seen && head.h3_spe) begin
                head_next.mode = MODE_DECREMENT;
            end else if (j1_seen && !ahead_spe) begin
                head_next.mode = MODE_INCREMENT;
            end else if (j1_seen && (j1_offset != expected)) begin
                head_next.value = j1_offset;
                head_next.mode  = MODE_NEW;
            end
        end

        // path parity of the bytes sent
        if (vc_byte) begin
            if (restart) begin
                previous_next    = head.parity;
                head_next.parity = sent;
                head_next.count  = 7'd1;
            end else begin
                head_next.parity = head.parity ^ sent;
                if (head.count < COUNT_LIMIT) begin
                    head_next.count = head.count + 7'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Byte slots
    // ------------------------------------------------------------------------
    // The head slot belongs to both the received and the delayed byte. Each
    // slot is clocked only while the add side's count names it, one byte in
    // twelve.
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
        slot_t current;

        regs_bank #(
            .WIDTH ($bits(slot_t))
        ) u_slot (
            .clk       (clk),
            .rst_n     (rst_n),
            .test_mode (test_mode),
            .enable    (slot == 4'(s)),
            .data_in   ({head_next, previous_next}),
            .data_out  (current)
        );

        assign channels[s]        = current.channel;
        assign previous_parity[s] = current.previous;
    end

    // follow decisions, four bytes
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 4; i++) begin
                follow_delay[i] <= '0;
            end
        end else begin
            follow_delay[0] <= follow_next;
            for (int i = 1; i < 4; i++) begin
                follow_delay[i] <= follow_delay[i-1];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_data   <= '0;
            stream_framed <= 1'b0;
            stream_row    <= '0;
            stream_group  <= '0;
            stream_index  <= '0;
        end else begin
            stream_data   <= sent;
            stream_framed <= framed;
            stream_row    <= delayed_row;
            stream_group  <= delayed_group;
            stream_index  <= index;
        end
    end

endmodule
