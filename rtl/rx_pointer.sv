// ----------------------------------------------------------------------------
// rx_pointer.sv : AU pointer interpretation and drop bus marking
// ----------------------------------------------------------------------------
module rx_pointer (
    input  logic             rx_clk,
    input  logic             rst_n,
    input  logic             test_mode,

    // line configuration
    input  logic [3:0]       cfg_au4,
    input  logic [11:0]      cfg_enable,
    input  logic             cfg_valid,
    input  logic             cfg_load,
    input  logic [11:0]      cfg_restart,

    // framed byte stream
    input  logic [7:0]       line_data,
    input  logic [3:0]       line_row,
    input  logic [10:0]      line_column,
    input  logic             line_valid,
    input  logic             line_frame_start,
    input  logic             los,
    input  logic             oof,

    // drop bus
    output logic [7:0]       drop_data,
    output logic             drop_spe,
    output logic             drop_j1,

    // overhead bytes for capture
    output logic             path_valid,
    output logic             path_frame_start,
    output logic             path_toh,
    output logic [4:0]       path_toh_word,
    output logic [1:0]       path_toh_lane,
    output logic             path_poh,
    output logic [3:0]       path_channel,
    output logic [3:0]       path_poh_row,
    output logic             path_b3_check,
    output logic [3:0]       path_b3_errors,

    // channel status
    input  logic [3:0]       status_channel,
    output logic [14:0]      status_pointer,
    output logic [11:0]      lop,
    output logic [11:0]      ais
);

    localparam logic [9:0] POINTER_MAX    = 10'd782;
    localparam logic [9:0] VC3_COLUMNS    = 10'd87;
    localparam logic [3:0] POINTER_ROW    = 4'd3;
    localparam logic [6:0] PAYLOAD_GROUP  = 7'd3;
    localparam logic [6:0] LAST_COLUMN    = 7'd86;
    localparam logic [3:0] LAST_ROW       = 4'd8;
    localparam logic [3:0] NDF_ENABLED    = 4'b1001;
    localparam logic [3:0] NDF_NORMAL     = 4'b0110;
    localparam int         SLOTS          = 12;
    localparam logic [3:0] LAST_SLOT      = 4'd11;

    typedef struct packed {
        logic       active;
        logic       lop;
        logic       ais;
        logic [9:0] value;
        logic [9:0] candidate;
        logic [1:0] candidate_count;
        logic [2:0] invalid_count;
        logic [2:0] ndf_count;
        logic [1:0] ais_count;
        logic [1:0] guard;
        logic       increment;
        logic       decrement;
        logic       ndf;
        logic       jump;
    } channel_state_t;

    function automatic channel_state_t start_state();
        channel_state_t state;
        state        = '0;
        state.active = 1'b1;
        state.lop    = 1'b1;
        state.guard  = 2'd3;
        return state;
    endfunction

    function automatic logic at_least_three(input logic [4:0] votes);
        logic [2:0] count;
        count = '0;
        for (int index = 0; index < 5; index++) begin
            count = count + {2'd0, votes[index]};
        end
        return count >= 3'd3;
    endfunction

    // byte attributes carried down the pipeline
    typedef struct packed {
        logic [7:0] data;
        logic [3:0] channel;
        logic [6:0] column_index;
        logic [3:0] row_index;
        logic       channel_byte;
        logic       h3;
        logic       stuff_place;
        logic       poh_slot;
        logic       c1;
        logic       toh_capture;
        logic [4:0] toh_word;
        logic [1:0] toh_lane;
        logic       au4;
        logic       valid;
        logic       start;
    } byte_info_t;

    // ------------------------------------------------------------------------
    // Channel clock
    // ------------------------------------------------------------------------

    logic channel_enable;
    logic channel_clk;

    always_ff @(posedge rx_clk or negedge rst_n) begin
        if (!rst_n) begin
            channel_enable <= 1'b0;
        end else begin
            channel_enable <= cfg_valid && (cfg_enable != 12'd0);
        end
    end

    tohp_clock_gate u_channel_gate (
        .clk_in      (rx_clk),
        .enable      (channel_enable),
        .test_enable (test_mode),
        .clk_out     (channel_clk)
    );

    // ------------------------------------------------------------------------
    // Byte slot clocks
    // ------------------------------------------------------------------------

    // The H1 delay and the B3 parities keep twelve byte slots. The slot
    // counts channel clock cycles from reset, and each slot's registers are
    // clocked only while the count names it. The parity unit takes the same
    // count and clocks.
    logic [3:0]       slot;
    logic [SLOTS-1:0] slot_clk;

    always_ff @(posedge channel_clk or negedge rst_n) begin
        if (!rst_n) begin
            slot <= '0;
        end else begin
            slot <= (slot == LAST_SLOT) ? '0 : slot + 4'd1;
        end
    end

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
        tohp_clock_gate u_slot_gate (
            .clk_in      (channel_clk),
            .enable      (slot == 4'(s)),
            .test_enable (test_mode),
            .clk_out     (slot_clk[s])
        );
    end

    // ------------------------------------------------------------------------
    // Stage clock
    // ------------------------------------------------------------------------

    localparam logic [4:0] SETTLE_CYCLES = 5'd24;

    logic [4:0] settle_count;
    logic       stage_enable;
    logic       stage_clk;

    // Under LOS the framer output is frozen, and with no channel enabled the
    // H1 delay line and the channel states are too, so the stages settle
    // within the pipeline depth. The count restarts on every configuration
    // load and after reset, and the falling LOS reopens the gate in its own
    // cycle.
    always_ff @(posedge rx_clk or negedge rst_n) begin
        if (!rst_n) begin
            settle_count <= SETTLE_CYCLES;
        end else if (!los || channel_enable || cfg_load) begin
            settle_count <= SETTLE_CYCLES;
        end else if (settle_count != 5'd0) begin
            settle_count <= settle_count - 5'd1;
        end
    end

    assign stage_enable = !los || channel_enable || cfg_load || settle_count != 5'd0;

    tohp_clock_gate u_stage_gate (
        .clk_in      (rx_clk),
        .enable      (stage_enable),
        .test_enable (test_mode),
        .clk_out     (stage_clk)
    );

    // The channels that a configuration load changes restart in the cycle
    // after it. Their banks read as empty then, and the bytes and the pointer
    // already read from them are taken as from an empty bank.
    logic        load_done;
    logic [11:0] restart_now;

    always_ff @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            load_done <= 1'b0;
        end else begin
            load_done <= cfg_load;
        end
    end

    assign restart_now = load_done ? cfg_restart : 12'd0;

    // ------------------------------------------------------------------------
    // Stage 1: column decode
    // ------------------------------------------------------------------------

    logic [7:0]  p1_data;
    logic [3:0]  p1_row;
    logic [6:0]  p1_group;
    logic [1:0]  p1_au;
    logic [1:0]  p1_stm;
    logic [3:0]  p1_slot_channel;
    logic [3:0]  p1_channel;
    logic        p1_valid;
    logic        p1_start;

    logic [6:0]  next_group;
    logic [1:0]  next_au;
    logic [1:0]  next_stm;
    logic [3:0]  next_slot_channel;
    logic [3:0]  next_channel;

    // Group counts triples of STM-1 columns, and au is the STM-1 column
    // modulo 3, which is the AU-3 number of the byte. Both hold during LOS,
    // when the framer stops with its column frozen, and line up again at the
    // next row start.
    always_comb begin
        next_group = p1_group;
        next_au    = p1_au;
        if (line_column == 11'd0) begin
            next_group = '0;
            next_au    = '0;
        end else if (line_column[1:0] == 2'd0 && !los) begin
            if (p1_au == 2'd2) begin
                next_au    = '0;
                next_group = p1_group + 7'd1;
            end else begin
                next_au    = p1_au + 2'd1;
            end
        end
        next_stm          = line_column[1:0];
        next_slot_channel = {1'b0, next_stm, 1'b0} + {2'd0, next_stm} + {2'd0, next_au};
        next_channel      = cfg_au4[next_stm] ? {1'b0, next_stm, 1'b0} + {2'd0, next_stm} : next_slot_channel;
    end

    always_ff @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            p1_data         <= '0;
            p1_row          <= '0;
            p1_group        <= '0;
            p1_au           <= '0;
            p1_stm          <= '0;
            p1_slot_channel <= '0;
            p1_channel      <= '0;
            p1_valid        <= 1'b0;
            p1_start        <= 1'b0;
        end else begin
            p1_data         <= line_data;
            p1_row          <= line_row;
            p1_group        <= next_group;
            p1_au           <= next_au;
            p1_stm          <= next_stm;
            p1_slot_channel <= next_slot_channel;
            p1_channel      <= next_channel;
            p1_valid        <= line_valid && cfg_valid;
            p1_start        <= line_frame_start;
        end
    end

    byte_info_t p1_info;
    logic       p1_h2;
    logic       p1_toh;
    logic [3:0] p1_toh_column;
    logic       p1_eval_enabled;

    always_comb begin
        p1_toh                = p1_group < PAYLOAD_GROUP;
        p1_h2                 = (p1_row == POINTER_ROW) && (p1_group == 7'd1);
        p1_toh_column         = {1'b0, p1_group[1:0], 1'b0} + {2'd0, p1_group[1:0]} + {2'd0, p1_au};

        p1_info.data          = p1_data;
        p1_info.channel       = p1_channel;
        p1_info.h3            = (p1_row == POINTER_ROW) && (p1_group == 7'd2);
        p1_info.channel_byte  = !p1_toh || p1_info.h3;
        p1_info.stuff_place   = (p1_row == POINTER_ROW) && (p1_group == PAYLOAD_GROUP);
        p1_info.au4           = cfg_au4[p1_stm];
        p1_info.poh_slot      = !p1_info.au4 || (p1_au == 2'd0);
        p1_info.c1            = (p1_row == 4'd0) && (p1_group == 7'd2) && (p1_au == 2'd0) && (p1_stm == 2'd0);
        p1_info.toh_capture   = p1_toh && (p1_stm == 2'd0);
        p1_info.toh_word      = {p1_row, 1'b0} + {1'b0, p1_row} + {3'd0, p1_toh_column[3:2]};
        p1_info.toh_lane      = p1_toh_column[1:0];
        p1_info.valid         = p1_valid;
        p1_info.start         = p1_start;
        p1_eval_enabled       = cfg_enable[p1_slot_channel] && p1_info.poh_slot;

        // Negative justification data in H3 is the byte before offset 0,
        // which the marking treats as the last column of the last row.
        if (p1_info.h3) begin
            p1_info.column_index = LAST_COLUMN;
            p1_info.row_index    = LAST_ROW;
        end else begin
            p1_info.column_index = p1_group - PAYLOAD_GROUP;
            p1_info.row_index    = (p1_row >= POINTER_ROW) ? p1_row - POINTER_ROW : p1_row + 4'd6;
        end
    end

    // H1 of a channel comes 12 bytes ahead of its H2
    logic [7:0] h1_delay [SLOTS];

    for (genvar s = 0; s < SLOTS; s++) begin : g_h1
        logic [7:0] h1;

        always_ff @(posedge slot_clk[s] or negedge rst_n) begin
            if (!rst_n) begin
                h1 <= '0;
            end else begin
                h1 <= p1_data;
            end
        end

        assign h1_delay[s] = h1;
    end

    logic [15:0] p1_word;

    assign p1_word = {h1_delay[slot], p1_data};

    // ------------------------------------------------------------------------
    // Stage 2: channel state read
    // ------------------------------------------------------------------------

    channel_state_t bank [12];

    byte_info_t     p2_info;
    channel_state_t p2_current;
    logic [3:0]     p2_slot_channel;
    logic           p2_eval;
    logic           p2_eval_enabled;
    logic           p2_ais_indication;
    logic           p2_ndf_enabled;
    logic           p2_ndf_normal;
    logic           p2_in_range;
    logic [9:0]     p2_value;

    always_ff @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            p2_info           <= '0;
            p2_current        <= '0;
            p2_slot_channel   <= '0;
            p2_eval           <= 1'b0;
            p2_eval_enabled   <= 1'b0;
            p2_ais_indication <= 1'b0;
            p2_ndf_enabled    <= 1'b0;
            p2_ndf_normal     <= 1'b0;
            p2_in_range       <= 1'b0;
            p2_value          <= '0;
        end else begin
            p2_info           <= p1_info;
            p2_current        <= bank[p1_channel];
            p2_slot_channel   <= p1_slot_channel;
            p2_eval           <= p1_valid && p1_h2;
            p2_eval_enabled   <= p1_eval_enabled;
            p2_ais_indication <= (p1_word == 16'hFFFF);
            p2_ndf_enabled    <= at_least_three({1'b0, ~(p1_word[15:12] ^ NDF_ENABLED)});
            p2_ndf_normal     <= at_least_three({1'b0, ~(p1_word[15:12] ^ NDF_NORMAL)});
            p2_in_range       <= (p1_word[9:0] <= POINTER_MAX);
            p2_value          <= p1_word[9:0];
        end
    end

    // ------------------------------------------------------------------------
    // Pointer interpretation
    // ------------------------------------------------------------------------

    channel_state_t engine_in;
    channel_state_t engine_next;
    logic [9:0]     value_flips;
    logic [4:0]     increment_flips;
    logic [4:0]     decrement_flips;
    logic [9:0]     value_plus;
    logic [9:0]     value_minus;
    logic           equal_value;
    logic           equal_candidate;
    logic           increment_majority;
    logic           decrement_majority;
    logic           guard_open;
    logic           normal_state;
    logic           event_ais;
    logic           event_ndf;
    logic           event_normal;
    logic           event_increment;
    logic           event_decrement;
    logic           event_new;
    logic           event_invalid;
    logic           invalid_point;
    logic           stale_read;
    logic           new_accept;
    logic           lop_trigger;
    logic           ais_trigger;

    // event decode
    always_comb begin
        stale_read         = restart_now[p2_info.channel];
        engine_in          = (p2_current.active && !stale_read) ? p2_current : start_state();
        value_flips        = p2_value ^ engine_in.value;
        for (int index = 0; index < 5; index++) begin
            increment_flips[index] = value_flips[2 * index + 1];
            decrement_flips[index] = value_flips[2 * index];
        end
        value_plus         = (engine_in.value == POINTER_MAX) ? 10'd0 : engine_in.value + 10'd1;
        value_minus        = (engine_in.value == 10'd0) ? POINTER_MAX : engine_in.value - 10'd1;
        equal_value        = (p2_value == engine_in.value);
        equal_candidate    = (p2_value == engine_in.candidate)
                             && (engine_in.candidate_count != 2'd0);
        increment_majority = at_least_three(increment_flips);
        decrement_majority = at_least_three(decrement_flips);
        guard_open         = (engine_in.guard == 2'd3);
        normal_state       = !engine_in.lop && !engine_in.ais;

        event_ais          = p2_ais_indication;
        event_ndf          = !event_ais && p2_ndf_enabled && p2_in_range;
        event_normal       = !event_ais && !event_ndf && p2_ndf_normal && p2_in_range
                             && equal_value && normal_state;
        event_increment    = !event_ais && !event_ndf && p2_ndf_normal && normal_state && guard_open
                             && increment_majority && !decrement_majority;
        event_decrement    = !event_ais && !event_ndf && p2_ndf_normal && normal_state && guard_open
                             && decrement_majority && !increment_majority;
        event_new          = !event_ais && !event_ndf && p2_ndf_normal && p2_in_range
                             && !event_normal && !event_increment && !event_decrement;
        event_invalid      = !event_ais && !event_ndf && !event_normal && !event_increment
                             && !event_decrement && !event_new;

        // A new value counts as invalid too, and NDFs have their own count
        // (ITU-T G.783, Annex C). Acceptance of a new value wins over LOP.
        invalid_point      = event_invalid || event_new;
        new_accept         = event_new && equal_candidate && (engine_in.candidate_count == 2'd2);
        lop_trigger        = ((invalid_point && (engine_in.invalid_count == 3'd7))
                              || (event_ndf && (engine_in.ndf_count == 3'd7)))
                             && !new_accept;
        ais_trigger        = event_ais && (engine_in.ais_count == 2'd2);
    end

    // next state
    always_comb begin
        engine_next           = engine_in;
        engine_next.increment = 1'b0;
        engine_next.decrement = 1'b0;
        engine_next.ndf       = 1'b0;
        engine_next.jump      = 1'b0;

        // consecutive counts
        if (!event_ais) begin
            engine_next.ais_count = '0;
        end else if (engine_in.ais_count != 2'd3) begin
            engine_next.ais_count = engine_in.ais_count + 2'd1;
        end

        if (!invalid_point || new_accept) begin
            engine_next.invalid_count = '0;
        end else if (engine_in.invalid_count != 3'd7) begin
            engine_next.invalid_count = engine_in.invalid_count + 3'd1;
        end

        if (!event_ndf) begin
            engine_next.ndf_count = '0;
        end else if (engine_in.ndf_count != 3'd7) begin
            engine_next.ndf_count = engine_in.ndf_count + 3'd1;
        end

        if (!event_new) begin
            engine_next.candidate_count = '0;
        end else if (!equal_candidate) begin
            engine_next.candidate       = p2_value;
            engine_next.candidate_count = 2'd1;
        end else if (engine_in.candidate_count != 2'd3) begin
            engine_next.candidate_count = engine_in.candidate_count + 2'd1;
        end

        if (engine_in.guard != 2'd3) begin
            engine_next.guard = engine_in.guard + 2'd1;
        end

        // state transitions
        if (normal_state) begin
            if (event_ndf) begin
                engine_next.value = p2_value;
                engine_next.ndf   = 1'b1;
                engine_next.jump  = 1'b1;
                engine_next.guard = '0;
            end else if (event_increment) begin
                engine_next.value     = value_plus;
                engine_next.increment = 1'b1;
                engine_next.guard     = '0;
            end else if (event_decrement) begin
                engine_next.value     = value_minus;
                engine_next.decrement = 1'b1;
                engine_next.guard     = '0;
            end else if (new_accept) begin
                engine_next.value = p2_value;
                engine_next.jump  = 1'b1;
            end

            if (lop_trigger) begin
                engine_next.lop = 1'b1;
            end else if (ais_trigger) begin
                engine_next.ais = 1'b1;
            end
        end else if (engine_in.lop) begin
            if (new_accept) begin
                engine_next.lop   = 1'b0;
                engine_next.value = p2_value;
                engine_next.jump  = 1'b1;
            end else if (ais_trigger) begin
                engine_next.lop = 1'b0;
                engine_next.ais = 1'b1;
            end
        end else begin
            if (event_ndf) begin
                engine_next.ais   = 1'b0;
                engine_next.value = p2_value;
                engine_next.ndf   = 1'b1;
                engine_next.jump  = 1'b1;
                engine_next.guard = '0;
            end else if (new_accept) begin
                engine_next.ais   = 1'b0;
                engine_next.value = p2_value;
                engine_next.jump  = 1'b1;
            end else if (lop_trigger) begin
                engine_next.ais = 1'b0;
                engine_next.lop = 1'b1;
            end
        end

        if (!p2_eval_enabled) begin
            engine_next = '0;
        end
    end

    // ------------------------------------------------------------------------
    // Channel state
    // ------------------------------------------------------------------------

    logic [14:0] status_field [12];
    logic        eval_clk;

    // Each channel's state is clocked only at its own H2, once per frame,
    // behind one gate that opens at every H2.
    tohp_clock_gate u_eval_gate (
        .clk_in      (rx_clk),
        .enable      (p2_eval || load_done),
        .test_enable (test_mode),
        .clk_out     (eval_clk)
    );

    logic [11:0] lop_next;

    for (genvar channel = 0; channel < 12; channel++) begin : g_channel
        logic           bank_write;
        logic           bank_clk;
        channel_state_t state;
        channel_state_t view;

        assign bank_write = p2_eval && (p2_slot_channel == 4'(channel));

        tohp_clock_gate u_bank_gate (
            .clk_in      (eval_clk),
            .enable      (bank_write || restart_now[channel]),
            .test_enable (test_mode),
            .clk_out     (bank_clk)
        );

        // An enabled channel that no AU-4 leaves unused is in LOP while its
        // bank is empty, from the configuration's arrival until its pointer
        // is evaluated (specification, Pointer interpretation).
        logic channel_used;
        logic channel_lop;

        assign channel_used = cfg_valid && cfg_enable[channel]
                              && (!cfg_au4[channel / 3] || (channel % 3) == 0);

        // An H2 in the restart cycle still carries the old enable, so it is
        // taken only for a channel that the new configuration uses.
        always_ff @(posedge bank_clk or negedge rst_n) begin
            if (!rst_n) begin
                state <= '0;
            end else if (restart_now[channel] && !(bank_write && channel_used)) begin
                state <= '0;
            end else begin
                state <= engine_next;
            end
        end

        assign view = restart_now[channel] ? '0 : state;
        assign channel_lop  = view.active ? view.lop : channel_used;

        assign bank[channel]     = view;
        assign lop_next[channel] = channel_lop;
        assign ais[channel]      = state.ais;

        // laid out as bits 14:0 of the pointer status word
        assign status_field[channel] = {view.ndf,
                                        view.decrement,
                                        view.increment,
                                        view.ais,
                                        channel_lop,
                                        view.value};
    end

    assign status_pointer = status_field[status_channel];

    // The LOP levels leave through the core's synchronizers, so they come
    // from flops and not from the configuration gates in front of them.
    always_ff @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            lop <= '0;
        end else begin
            lop <= lop_next;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 3: pointer offset to POH column and row
    // ------------------------------------------------------------------------

    logic [3:0] divide_row;
    logic [9:0] divide_base;

    always_comb begin
        divide_row  = '0;
        divide_base = '0;
        for (int row = 1; row < 9; row++) begin
            if (p2_current.value >= 10'(row) * VC3_COLUMNS) begin
                divide_row  = 4'(row);
                divide_base = 10'(row) * VC3_COLUMNS;
            end
        end
    end

    byte_info_t p3_info;
    logic [3:0] p3_pointer_row;
    logic [6:0] p3_pointer_column;
    logic       p3_live;
    logic       p3_increment;
    logic       p3_decrement;
    logic       p3_jump;

    always_ff @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            p3_info           <= '0;
            p3_pointer_row    <= '0;
            p3_pointer_column <= '0;
            p3_live           <= 1'b0;
            p3_increment      <= 1'b0;
            p3_decrement      <= 1'b0;
            p3_jump           <= 1'b0;
        end else begin
            p3_info           <= p2_info;
            p3_pointer_row    <= divide_row;
            p3_pointer_column <= 7'(p2_current.value - divide_base);
            p3_live           <= p2_current.active && !stale_read && !p2_current.lop && !p2_current.ais
                                 && cfg_enable[p2_info.channel];
            p3_increment      <= p2_current.increment;
            p3_decrement      <= p2_current.decrement;
            p3_jump           <= p2_current.jump;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 4: VC, J1 and POH marking
    // ------------------------------------------------------------------------

    logic       mark_vc;
    logic       mark_column;
    logic       mark_boundary;
    logic [3:0] mark_poh_row;

    always_comb begin
        if (p3_info.h3) begin
            mark_vc = p3_live && p3_decrement;
        end else begin
            mark_vc = p3_live && p3_info.channel_byte && !(p3_info.stuff_place && p3_increment);
        end
        mark_column   = (p3_info.column_index == p3_pointer_column);
        mark_boundary = mark_vc && mark_column && (p3_info.row_index == p3_pointer_row);

        if (p3_info.row_index >= p3_pointer_row) begin
            mark_poh_row = p3_info.row_index - p3_pointer_row;
        end else begin
            mark_poh_row = p3_info.row_index + 4'd9 - p3_pointer_row;
        end
    end

    logic [7:0] p4_data;
    logic       p4_vc;
    logic       p4_boundary;
    logic       p4_j1;
    logic       p4_poh;
    logic [3:0] p4_poh_row;
    logic       p4_b3_byte;
    logic       p4_clear;
    logic       p4_jump;
    logic [3:0] p4_channel;
    logic       p4_c1;
    logic       p4_toh_capture;
    logic [4:0] p4_toh_word;
    logic [1:0] p4_toh_lane;
    logic       p4_au4;
    logic       p4_valid;
    logic       p4_start;

    always_ff @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            p4_data        <= '0;
            p4_vc          <= 1'b0;
            p4_boundary    <= 1'b0;
            p4_j1          <= 1'b0;
            p4_poh         <= 1'b0;
            p4_poh_row     <= '0;
            p4_b3_byte     <= 1'b0;
            p4_clear       <= 1'b0;
            p4_jump        <= 1'b0;
            p4_channel     <= '0;
            p4_c1          <= 1'b0;
            p4_toh_capture <= 1'b0;
            p4_toh_word    <= '0;
            p4_toh_lane    <= '0;
            p4_au4         <= 1'b0;
            p4_valid       <= 1'b0;
            p4_start       <= 1'b0;
        end else begin
            p4_data        <= p3_info.data;
            p4_vc          <= mark_vc;
            p4_boundary    <= mark_boundary;
            p4_j1          <= mark_boundary && p3_info.poh_slot;
            p4_poh         <= mark_vc && mark_column && p3_info.poh_slot;
            p4_poh_row     <= mark_poh_row;
            p4_b3_byte     <= mark_vc && mark_column && p3_info.poh_slot && (mark_poh_row == 4'd1) && !p3_jump;
            p4_clear       <= !p3_info.valid || (p3_info.channel_byte && !p3_live);
            p4_jump        <= p3_jump;
            p4_channel     <= p3_info.channel;
            p4_c1          <= p3_info.c1;
            p4_toh_capture <= p3_info.toh_capture;
            p4_toh_word    <= p3_info.toh_word;
            p4_toh_lane    <= p3_info.toh_lane;
            p4_au4         <= p3_info.au4;
            p4_valid       <= p3_info.valid;
            p4_start       <= p3_info.start;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 5: B3 and outputs
    // ------------------------------------------------------------------------

    logic       b3_check;
    logic [3:0] b3_errors;
    logic       output_enable;

    rx_path_parity u_path_parity (
        .slot         (slot),
        .slot_clk     (slot_clk),
        .rst_n        (rst_n),
        .data         (p4_data),
        .clear        (p4_clear),
        .vc           (p4_vc),
        .boundary     (p4_boundary),
        .jump         (p4_jump),
        .check        (p4_b3_byte),
        .concatenated (p4_au4),
        .b3_check     (b3_check),
        .b3_errors    (b3_errors)
    );

    // LOS and OOF blank the bytes still in the pipeline at once.
    assign output_enable = p4_valid && !los && !oof;

    // The drop bus registers stay on the ungated clock, whose leaf also
    // forwards drop_clk.
    always_ff @(posedge rx_clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_data <= '0;
            drop_spe  <= 1'b0;
            drop_j1   <= 1'b0;
        end else begin
            drop_data <= output_enable ? p4_data : 8'h00;
            drop_spe  <= output_enable && p4_vc;
            drop_j1   <= output_enable && (p4_j1 || p4_c1);
        end
    end

    always_ff @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            path_valid       <= 1'b0;
            path_frame_start <= 1'b0;
            path_toh         <= 1'b0;
            path_toh_word    <= '0;
            path_toh_lane    <= '0;
            path_poh         <= 1'b0;
            path_channel     <= '0;
            path_poh_row     <= '0;
            path_b3_check    <= 1'b0;
            path_b3_errors   <= '0;
        end else begin
            path_valid       <= output_enable;
            path_frame_start <= p4_start;
            path_toh         <= p4_toh_capture;
            path_toh_word    <= p4_toh_word;
            path_toh_lane    <= p4_toh_lane;
            path_poh         <= p4_poh;
            path_channel     <= p4_channel;
            path_poh_row     <= p4_poh_row;
            path_b3_check    <= b3_check;
            path_b3_errors   <= b3_errors;
        end
    end

endmodule
