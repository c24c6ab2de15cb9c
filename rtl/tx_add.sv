// ----------------------------------------------------------------------------
// tx_add.sv : add bus framing, J1 offsets and delay
// ----------------------------------------------------------------------------
module tx_add (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    // add bus
    input  logic [7:0]  add_data,
    input  logic        add_spe,
    input  logic        add_j1,

    // line configuration
    input  logic        cfg_valid,
    input  logic [3:0]  cfg_au4,
    input  logic [11:0] cfg_enable,

    // bus as received
    output logic        framed,
    output logic [3:0]  index,
    output logic        ahead_spe,
    output logic        ahead_h3,
    output logic        ahead_stuff,
    output logic [9:0]  j1_offset,
    output logic        j1_seen,
    output logic [3:0]  slot,

    // bus 48 bytes later
    output logic [7:0]  delayed_data,
    output logic        delayed_j1,
    output logic [3:0]  delayed_row,
    output logic [6:0]  delayed_group
);

    // ------------------------------------------------------------------------
    // Frame geometry
    // ------------------------------------------------------------------------
    // A row is 90 groups of 12 bytes, and a byte's index in its group is
    // 4 * AU-3 number + STM-1 number, so the twelve channels repeat every
    // 12 bytes through TOH and payload alike.
    localparam int         DELAY                = 48;
    localparam int         SLOTS                = 12;
    localparam int         DEPTH                = DELAY / SLOTS;
    localparam int         HELD_BITS            = 9 * DEPTH;
    localparam logic [3:0] LAST_SLOT            = 4'd11;
    localparam logic [3:0] LAST_ROW             = 4'd8;
    localparam logic [6:0] LAST_GROUP           = 7'd89;
    localparam logic [3:0] LAST_INDEX           = 4'd11;
    localparam logic [3:0] POINTER_ROW          = 4'd3;
    localparam logic [6:0] H3_GROUP             = 7'd2;
    localparam logic [6:0] PAYLOAD_GROUP        = 7'd3;

    // position after the C1 marker (row 0, byte 24) and 48 bytes before it
    localparam logic [3:0] MARKER_ROW           = 4'd0;
    localparam logic [6:0] MARKER_GROUP         = 7'd2;
    localparam logic [3:0] MARKER_NEXT_INDEX    = 4'd1;
    localparam logic [3:0] MARKER_DELAYED_ROW   = 4'd8;
    localparam logic [6:0] MARKER_DELAYED_GROUP = 7'd88;

    typedef struct packed {
        logic       seen;
        logic [9:0] offset;
    } sighting_t;

    // one byte slot: the sighting and the last bytes received in it, newest
    // in the low nine bits
    typedef logic [HELD_BITS-1:0] held_t;

    typedef struct packed {
        sighting_t sighting;
        held_t     held;
    } slot_t;

    logic [7:0]  in_data;
    logic        in_spe;
    logic        in_j1;
    logic [3:0]  row;
    logic [6:0]  group;
    logic        provisioned;
    logic        marker;
    logic        j1_allowed;
    logic        j1_mark;
    logic        j1_found;
    logic [9:0]  row_base;
    logic [9:0]  offset;
    sighting_t   sightings [SLOTS];
    held_t       held_bytes [SLOTS];
    held_t       held_head;
    sighting_t   sighting_head;
    sighting_t   sighting_next;
    logic [8:0]  delay_out;

    function automatic logic [10:0] next_group(input logic [3:0] row_now, input logic [6:0] group_now);
        logic [3:0] row_next;
        logic [6:0] group_next;
        row_next   = row_now;
        group_next = group_now + 7'd1;
        if (group_now == LAST_GROUP) begin
            group_next = '0;
            row_next   = (row_now == LAST_ROW) ? 4'd0 : row_now + 4'd1;
        end
        return {row_next, group_next};
    endfunction

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_data <= '0;
            in_spe  <= 1'b0;
            in_j1   <= 1'b0;
        end else begin
            in_data <= add_data;
            in_spe  <= add_spe;
            in_j1   <= add_j1;
        end
    end

    // ------------------------------------------------------------------------
    // Framing
    // ------------------------------------------------------------------------
    // Every C1 marker loads the counters, so a marker elsewhere re-aligns at
    // once and a missing one leaves the counters running on. The byte slots
    // keep counting, so a step that is not a multiple of 12 bytes hands each
    // channel another one's state, which its NDF corrects a frame later.
    assign provisioned = cfg_valid && (cfg_enable != '0);
    assign marker      = provisioned && in_j1 && !in_spe;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row           <= '0;
            group         <= '0;
            index         <= '0;
            delayed_row   <= '0;
            delayed_group <= '0;
            framed        <= 1'b0;
        end else begin
            if (marker) begin
                row           <= MARKER_ROW;
                group         <= MARKER_GROUP;
                index         <= MARKER_NEXT_INDEX;
                delayed_row   <= MARKER_DELAYED_ROW;
                delayed_group <= MARKER_DELAYED_GROUP;
            end else if (index == LAST_INDEX) begin
                index                        <= '0;
                {row, group}                 <= next_group(row, group);
                {delayed_row, delayed_group} <= next_group(delayed_row, delayed_group);
            end else begin
                index <= index + 4'd1;
            end

            framed <= provisioned && (framed || marker);
        end
    end

    assign ahead_spe   = in_spe;
    assign ahead_h3    = (row == POINTER_ROW) && (group == H3_GROUP);
    assign ahead_stuff = (row == POINTER_ROW) && (group == PAYLOAD_GROUP);

    // ------------------------------------------------------------------------
    // J1 offset per channel
    // ------------------------------------------------------------------------
    // offset of the first payload group of each row
    always_comb begin
        case (row)
            4'd3:    row_base = 10'd0;
            4'd4:    row_base = 10'd87;
            4'd5:    row_base = 10'd174;
            4'd6:    row_base = 10'd261;
            4'd7:    row_base = 10'd348;
            4'd8:    row_base = 10'd435;
            4'd0:    row_base = 10'd522;
            4'd1:    row_base = 10'd609;
            default: row_base = 10'd696;
        endcase
    end

    assign offset = row_base + 10'(group) - 10'(PAYLOAD_GROUP);

    // An AU-4 has its J1 in the first byte of a group, so J1 marks on the
    // other two bytes are dropped.
    assign j1_allowed = !cfg_au4[index[1:0]] || (index[3:2] == 2'd0);
    assign j1_mark      = in_j1 && in_spe && j1_allowed;
    assign j1_found     = framed && j1_mark && (group >= PAYLOAD_GROUP);

    // A new pointer frame starts at the positive stuff opportunity, where the
    // pointer engine takes the last sighting, so the sighting clears there.
    assign sighting_head = sightings[slot];

    always_comb begin
        sighting_next = sighting_head;
        if (ahead_stuff) begin
            sighting_next.seen = 1'b0;
        end
        if (j1_found) begin
            sighting_next.seen   = 1'b1;
            sighting_next.offset = offset;
        end
    end

    assign j1_offset = sighting_head.offset;
    assign j1_seen   = sighting_head.seen;

    // ------------------------------------------------------------------------
    // Byte slots
    // ------------------------------------------------------------------------
    // Slot s holds the sighting of the channel whose byte arrives while the
    // count is s, and the last four bytes that arrived in it, the oldest of
    // them 48 bytes ago. The count runs from reset and no marker moves it.
    // Each slot is clocked only while the count names it, one byte in twelve,
    // and the pointer generator and the framer keep their channels in the
    // same slots.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot <= '0;
        end else begin
            slot <= (slot == LAST_SLOT) ? '0 : slot + 4'd1;
        end
    end

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
        slot_t next;
        slot_t current;

        assign next.sighting = sighting_next;
        assign next.held     = {current.held[HELD_BITS-10:0], j1_mark, in_data};

        regs_bank #(
            .WIDTH ($bits(slot_t))
        ) u_slot (
            .clk       (clk),
            .rst_n     (rst_n),
            .test_mode (test_mode),
            .enable    (slot == 4'(s)),
            .data_in   (next),
            .data_out  (current)
        );

        assign sightings[s]  = current.sighting;
        assign held_bytes[s] = current.held;
    end

    // ------------------------------------------------------------------------
    // Justification look-ahead delay
    // ------------------------------------------------------------------------
    // The 48 bytes are a multiple of 12, so the delayed byte always belongs
    // to the same channel as the byte received.
    assign held_head    = held_bytes[slot];
    assign delay_out    = held_head[HELD_BITS-1 -: 9];
    assign delayed_j1   = delay_out[8];
    assign delayed_data = delay_out[7:0];

endmodule
