// ----------------------------------------------------------------------------
// rx_framer.sv : receive alignment, framing and descrambling
// ----------------------------------------------------------------------------
module rx_framer (
    input  logic        rx_clk,
    input  logic        rst_n,
    input  logic        test_mode,

    // line
    input  logic [7:0]  rx_data,
    input  logic        rx_los,

    // framed byte stream
    output logic [7:0]  line_data,
    output logic [3:0]  line_row,
    output logic [10:0] line_column,
    output logic        line_valid,
    output logic        line_frame_start,

    // section parity
    output logic [3:0]  b1_errors,
    output logic [6:0]  b2_errors,

    // defects
    output logic        los,
    output logic        oof,
    output logic        lof
);

    localparam logic [7:0]  A1_BYTE         = 8'hF6;
    localparam logic [7:0]  A2_BYTE         = 8'h28;
    localparam logic [4:0]  A1_COUNT        = 5'd12;
    localparam logic [4:0]  RUN_LAST_A2     = 5'd23;
    localparam logic [10:0] COLUMN_LAST     = 11'd1079;
    localparam logic [3:0]  ROW_LAST        = 4'd8;
    localparam logic [10:0] PATTERN_COLUMN  = 11'd23;
    localparam logic [10:0] SCRAMBLE_COLUMN = 11'd36;
    localparam logic [4:0]  LOF_FRAMES      = 5'd24;

    typedef enum logic [1:0] {
        HUNT    = 2'd0,
        PRESYNC = 2'd1,
        SYNC    = 2'd2
    } frame_state_t;

    // ------------------------------------------------------------------------
    // Loss of signal and clock gate
    // ------------------------------------------------------------------------

    logic los_sync;
    logic framer_enable;
    logic framer_clk;

    tohp_sync u_los_sync (
        .clk      (rx_clk),
        .rst_n    (rst_n),
        .data_in  (rx_los),
        .data_out (los_sync)
    );

    // The gate closes one cycle after the synchronized LOS rises, so the
    // framer still gets the edge that takes it out of frame.
    always_ff @(posedge rx_clk or negedge rst_n) begin
        if (!rst_n) begin
            framer_enable <= 1'b1;
        end else begin
            framer_enable <= !los_sync;
        end
    end

    tohp_clock_gate u_framer_gate (
        .clk_in      (rx_clk),
        .enable      (framer_enable),
        .test_enable (test_mode),
        .clk_out     (framer_clk)
    );

    assign los = los_sync;

    // ------------------------------------------------------------------------
    // Bit alignment
    // ------------------------------------------------------------------------

    logic [7:0]  line_byte;
    logic [7:0]  line_byte_previous;
    logic [15:0] window;
    logic [7:0]  candidate    [8];
    logic [7:0]  candidate_a1;
    logic [7:0]  candidate_a2;

    always_ff @(posedge framer_clk or negedge rst_n) begin
        if (!rst_n) begin
            line_byte          <= '0;
            line_byte_previous <= '0;
        end else begin
            line_byte          <= rx_data;
            line_byte_previous <= line_byte;
        end
    end

    // rx_data bit 7 is the first bit on the line
    assign window = {line_byte_previous, line_byte};

    always_comb begin
        for (int offset = 0; offset < 8; offset++) begin
            candidate[offset]    = window[15 - offset -: 8];
            candidate_a1[offset] = (candidate[offset] == A1_BYTE);
            candidate_a2[offset] = (candidate[offset] == A2_BYTE);
        end
    end

    // ------------------------------------------------------------------------
    // A1/A2 pattern search
    // ------------------------------------------------------------------------

    // Each offset counts its way through twelve A1 and twelve A2 bytes. A
    // longer run of A1 bytes holds the count at twelve.
    function automatic logic [4:0] next_run(input logic [4:0] run,
                                            input logic       is_a1,
                                            input logic       is_a2);
        logic [4:0] result;
        if (run < A1_COUNT) begin
            result = is_a1 ? run + 5'd1 : 5'd0;
        end else if (run == A1_COUNT) begin
            result = is_a2 ? A1_COUNT + 5'd1 : (is_a1 ? A1_COUNT : 5'd0);
        end else if (run <= RUN_LAST_A2) begin
            result = is_a2 ? run + 5'd1 : (is_a1 ? 5'd1 : 5'd0);
        end else begin
            result = is_a1 ? 5'd1 : 5'd0;
        end
        return result;
    endfunction

    logic [4:0] run          [8];
    logic [7:0] pattern_found;
    logic       found_any;
    logic [2:0] found_offset;
    logic       hold_search;

    always_comb begin
        for (int offset = 0; offset < 8; offset++) begin
            pattern_found[offset] = (run[offset] == RUN_LAST_A2) && candidate_a2[offset];
        end
    end

    always_comb begin
        found_any    = 1'b0;
        found_offset = 3'd0;
        for (int offset = 7; offset >= 0; offset--) begin
            if (pattern_found[offset]) begin
                found_any    = 1'b1;
                found_offset = 3'(offset);
            end
        end
    end

    assign hold_search = los_sync;

    always_ff @(posedge framer_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int offset = 0; offset < 8; offset++) begin
                run[offset] <= '0;
            end
        end else begin
            for (int offset = 0; offset < 8; offset++) begin
                run[offset] <= hold_search ? 5'd0
                             : next_run(run[offset], candidate_a1[offset], candidate_a2[offset]);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Frame state and position
    // ------------------------------------------------------------------------

    frame_state_t state;
    logic [2:0]   lock_offset;
    logic [1:0]   error_count;
    logic [3:0]   row;
    logic [10:0]  column;
    logic         pattern_place;
    logic         pattern_correct;
    logic         frame_wrap;
    logic         oof_next;
    logic [4:0]   persist_count;

    // row and column belong to the window byte at the locked offset
    assign pattern_place   = (row == 4'd0) && (column == PATTERN_COLUMN);
    assign pattern_correct = pattern_found[lock_offset];
    assign frame_wrap      = (row == ROW_LAST) && (column == COLUMN_LAST);

    always_ff @(posedge framer_clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= HUNT;
            lock_offset <= '0;
            error_count <= '0;
        end else if (hold_search) begin
            state       <= HUNT;
            error_count <= '0;
        end else begin
            case (state)
                HUNT: begin
                    if (found_any) begin
                        state       <= PRESYNC;
                        lock_offset <= found_offset;
                    end
                end

                PRESYNC: begin
                    if (pattern_place && pattern_correct) begin
                        state <= SYNC;
                    end else if (pattern_place) begin
                        state <= HUNT;
                    end
                end

                default: begin
                    if (pattern_place) begin
                        if (pattern_correct) begin
                            error_count <= '0;
                        end else if (error_count == 2'd3) begin
                            state       <= HUNT;
                            error_count <= '0;
                        end else begin
                            error_count <= error_count + 2'd1;
                        end
                    end
                end
            endcase
        end
    end

    // position counter, reloaded on a pattern found while hunting
    always_ff @(posedge framer_clk or negedge rst_n) begin
        if (!rst_n) begin
            row    <= '0;
            column <= '0;
        end else if (state == HUNT && found_any && !hold_search) begin
            row    <= 4'd0;
            column <= PATTERN_COLUMN + 11'd1;
        end else if (column == COLUMN_LAST) begin
            column <= '0;
            row    <= (row == ROW_LAST) ? 4'd0 : row + 4'd1;
        end else begin
            column <= column + 11'd1;
        end
    end

    // ------------------------------------------------------------------------
    // OOF and LOF
    // ------------------------------------------------------------------------

    always_comb begin
        oof_next = oof;
        if (hold_search) begin
            oof_next = 1'b1;
        end else if (state == PRESYNC && pattern_place && pattern_correct) begin
            oof_next = 1'b0;
        end else if (state == SYNC && pattern_place && !pattern_correct && error_count == 2'd3) begin
            oof_next = 1'b1;
        end
    end

    always_ff @(posedge framer_clk or negedge rst_n) begin
        if (!rst_n) begin
            oof           <= 1'b1;
            lof           <= 1'b0;
            persist_count <= '0;
        end else begin
            oof <= oof_next;

            if (oof_next != oof) begin
                persist_count <= '0;
            end else if (frame_wrap) begin
                if (persist_count == LOF_FRAMES - 5'd1) begin
                    lof <= oof;
                end else begin
                    persist_count <= persist_count + 5'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Aligned byte
    // ------------------------------------------------------------------------

    logic [7:0]  aligned_byte;
    logic [3:0]  aligned_row;
    logic [10:0] aligned_column;
    logic        aligned_valid;
    logic        aligned_start;

    always_ff @(posedge framer_clk or negedge rst_n) begin
        if (!rst_n) begin
            aligned_byte   <= '0;
            aligned_row    <= '0;
            aligned_column <= '0;
            aligned_valid  <= 1'b0;
            aligned_start  <= 1'b0;
        end else begin
            aligned_byte   <= candidate[lock_offset];
            aligned_row    <= row;
            aligned_column <= column;
            aligned_valid  <= !oof && !hold_search;
            aligned_start  <= (row == 4'd0) && (column == 11'd0) && !hold_search;
        end
    end

    // ------------------------------------------------------------------------
    // Frame-synchronous descrambler
    // ------------------------------------------------------------------------

    // 1 + x^6 + x^7, first sequence bit from the MSB of the state
    function automatic logic [7:0] scramble_byte(input logic [6:0] state_in);
        logic [6:0] shift;
        logic [7:0] result;
        shift = state_in;
        for (int bit_index = 7; bit_index >= 0; bit_index--) begin
            result[bit_index] = shift[6];
            shift             = {shift[5:0], shift[6] ^ shift[5]};
        end
        return result;
    endfunction

    function automatic logic [6:0] scramble_advance(input logic [6:0] state_in);
        logic [6:0] shift;
        shift = state_in;
        for (int step = 0; step < 8; step++) begin
            shift = {shift[5:0], shift[6] ^ shift[5]};
        end
        return shift;
    endfunction

    logic [6:0] scrambler;
    logic       scramble_skip;

    always_ff @(posedge framer_clk or negedge rst_n) begin
        if (!rst_n) begin
            scrambler <= '1;
        end else if (row == 4'd0 && column == SCRAMBLE_COLUMN) begin
            scrambler <= '1;
        end else begin
            scrambler <= scramble_advance(scrambler);
        end
    end

    assign scramble_skip = (aligned_row == 4'd0) && (aligned_column < SCRAMBLE_COLUMN);

    always_ff @(posedge framer_clk or negedge rst_n) begin
        if (!rst_n) begin
            line_data        <= '0;
            line_row         <= '0;
            line_column      <= '0;
            line_valid       <= 1'b0;
            line_frame_start <= 1'b0;
        end else begin
            line_data        <= scramble_skip ? aligned_byte : aligned_byte ^ scramble_byte(scrambler);
            line_row         <= aligned_row;
            line_column      <= aligned_column;
            line_valid       <= aligned_valid && !hold_search;
            line_frame_start <= aligned_start && !hold_search;
        end
    end

    // ------------------------------------------------------------------------
    // B1 and B2
    // ------------------------------------------------------------------------

    rx_section_parity u_section_parity (
        .clk              (framer_clk),
        .rst_n            (rst_n),
        .test_mode        (test_mode),
        .aligned_byte     (aligned_byte),
        .aligned_start    (aligned_start),
        .line_data        (line_data),
        .line_row         (line_row),
        .line_column      (line_column),
        .b1_errors        (b1_errors),
        .b2_errors        (b2_errors)
    );

endmodule
