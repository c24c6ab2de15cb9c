// ----------------------------------------------------------------------------
// test_ctrl.sv : mode decode and March C- memory BIST
// ----------------------------------------------------------------------------
module test_ctrl #(
    parameter int PORTS = 4
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_mode,
    input  logic             bist_mode,
    input  logic             host_start,
    input  logic             core_idle,
    input  logic [PORTS-1:0] port_enable,

    // holds while a run owns the macros
    output logic             sched_hold,
    output logic             line_hold,
    output logic             bist_active,

    // macro BIST ports
    output logic             bist_clk,
    output logic             bist_en,
    output logic [8:0]       bist_addr,
    output logic [31:0]      bist_din,
    output logic             single_men,
    output logic             single_wen,
    output logic             single_ren,
    output logic             dual_a_men,
    output logic             dual_a_wen,
    output logic             dual_a_ren,
    output logic             dual_b_men,
    output logic             dual_b_wen,
    output logic             dual_b_ren,
    input  logic [7:0][31:0] capture,
    input  logic [31:0]      ohb_tx_a_dout,

    // results
    output logic             done,
    output logic             fail,
    output logic [7:0]       fail_mask
);

    // ------------------------------------------------------------------------
    // Capture order and timing
    // ------------------------------------------------------------------------
    localparam int IMEM0     = 0;
    localparam int IMEM1     = 1;
    localparam int DMEM0     = 2;
    localparam int DMEM1     = 3;
    localparam int RF0       = 4;
    localparam int RF1       = 5;
    localparam int OHB_RX    = 6;
    localparam int OHB_TX    = 7;

    // cycles from a read at the macro pins to its capture register output
    localparam int CAPTURE_LATENCY = 2;

    localparam int QUIET_CYCLES    = 15;
    localparam int SETTLE_CYCLES   = 2;
    localparam int DRAIN_CYCLES    = CAPTURE_LATENCY + 2;

    typedef enum logic [2:0] {
        S_IDLE,
        S_QUIESCE,
        S_SETTLE_ON,
        S_RUN,
        S_DRAIN,
        S_SETTLE_OFF,
        S_RELEASE
    } state_t;

    // ------------------------------------------------------------------------
    // Mode decode and start
    // ------------------------------------------------------------------------
    logic bist_mode_sync;
    logic bist_mode_seen;
    logic host_start_seen;
    logic start;
    logic session;
    logic finished;

    tohp_sync u_bist_mode_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (bist_mode),
        .data_out (bist_mode_sync)
    );

    // The mode pin starts one run when it is first seen after reset.
    assign start = (bist_mode_sync && !bist_mode_seen) || (host_start && !host_start_seen);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_mode_seen  <= 1'b0;
            host_start_seen <= 1'b0;
            session         <= 1'b0;
        end else begin
            bist_mode_seen  <= bist_mode_sync;
            host_start_seen <= host_start;

            if (finished) begin
                session <= 1'b0;
            end else if (start) begin
                session <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Engine clock
    // ------------------------------------------------------------------------
    tohp_clock_gate u_clock_gate (
        .clk_in      (clk),
        .enable      (session),
        .test_enable (test_mode),
        .clk_out     (bist_clk)
    );

    // ------------------------------------------------------------------------
    // March C- elements
    // ------------------------------------------------------------------------
    // M0 up w0, M1 up r0 w1, M2 up r1 w0, M3 down r0 w1, M4 down r1 w0,
    // M5 up r0. Writes go through port B of the two-port macros in M2 and M3
    // and through port A otherwise, so each write port stores both values.
    state_t      state;
    logic [2:0]  element;
    logic [8:0]  address;
    logic        write_phase;
    logic        gap;
    logic        din_value;
    logic [3:0]  wait_count;

    logic        has_read;
    logic        has_write;
    logic        read_value;
    logic        write_value;
    logic        descending;
    logic        write_port_b;

    always_comb begin
        has_read     = (element != 3'd0);
        has_write    = (element != 3'd5);
        read_value   = (element == 3'd2) || (element == 3'd4);
        write_value  = (element == 3'd1) || (element == 3'd3);
        descending   = (element == 3'd3) || (element == 3'd4);
        write_port_b = (element == 3'd2) || (element == 3'd3);
    end

    // next element
    logic [2:0]  next_element;
    logic        next_descending;
    logic        last_address;
    logic        last_op;

    assign next_element    = element + 3'd1;
    assign next_descending = (next_element == 3'd3) || (next_element == 3'd4);
    assign last_address    = descending ? (address == 9'd0) : (address == 9'd511);
    assign last_op         = write_phase || !has_write;

    // ------------------------------------------------------------------------
    // Operation of this cycle
    // ------------------------------------------------------------------------
    logic op_read;
    logic op_write;
    logic dual_in_range;

    assign op_read  = (state == S_RUN) && !gap && !write_phase;
    assign op_write = (state == S_RUN) && !gap && write_phase;

    // The two-port macros have 256 words, so they sit out the upper half of
    // every sweep.
    assign dual_in_range = !address[8];

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------
    logic [3:0] wait_limit;
    logic       waited;

    always_comb begin
        case (state)
            S_QUIESCE: wait_limit = 4'(QUIET_CYCLES);
            S_DRAIN:   wait_limit = 4'(DRAIN_CYCLES);
            default:   wait_limit = 4'(SETTLE_CYCLES);
        endcase
    end

    assign waited = (wait_count == wait_limit);

    always_ff @(posedge bist_clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= S_IDLE;
            element     <= 3'd0;
            address     <= 9'd0;
            write_phase <= 1'b0;
            gap         <= 1'b0;
            wait_count  <= 4'd0;
            sched_hold  <= 1'b0;
            line_hold   <= 1'b0;
            bist_active <= 1'b0;
            bist_en     <= 1'b0;
        end else begin
            if (!waited) begin
                wait_count <= wait_count + 4'd1;
            end

            case (state)
                S_IDLE: begin
                    if (session) begin
                        state       <= S_QUIESCE;
                        wait_count  <= 4'd0;
                        sched_hold  <= 1'b1;
                        line_hold   <= 1'b1;
                        bist_active <= 1'b1;
                    end
                end

                // Line domains are held in reset and the scheduler is stopped,
                // so every functional port is idle before BIST_EN rises.
                S_QUIESCE: begin
                    if (waited && core_idle) begin
                        state      <= S_SETTLE_ON;
                        wait_count <= 4'd0;
                        bist_en    <= 1'b1;
                    end
                end

                S_SETTLE_ON: begin
                    if (waited) begin
                        state       <= S_RUN;
                        element     <= 3'd0;
                        address     <= 9'd0;
                        write_phase <= 1'b1;
                        gap         <= 1'b0;
                    end
                end

                S_RUN: begin
                    if (gap) begin
                        gap <= 1'b0;
                    end else if (!last_op) begin
                        write_phase <= 1'b1;
                    end else if (!last_address) begin
                        address     <= descending ? address - 9'd1 : address + 9'd1;
                        write_phase <= !has_read;
                    end else if (element == 3'd5) begin
                        state      <= S_DRAIN;
                        wait_count <= 4'd0;
                    end else begin
                        element     <= next_element;
                        address     <= next_descending ? 9'd511 : 9'd0;
                        write_phase <= 1'b0;
                        gap         <= 1'b1;
                    end
                end

                S_DRAIN: begin
                    if (waited) begin
                        state      <= S_SETTLE_OFF;
                        wait_count <= 4'd0;
                        bist_en    <= 1'b0;
                    end
                end

                S_SETTLE_OFF: begin
                    if (waited) begin
                        state       <= S_RELEASE;
                        sched_hold  <= 1'b0;
                        line_hold   <= 1'b0;
                        bist_active <= 1'b0;
                    end
                end

                S_RELEASE: begin
                    state <= S_IDLE;
                end

                default: begin
                    state <= S_IDLE;
                end
            endcase
        end
    end

    assign finished = (state == S_RELEASE);
    assign bist_din = {32{din_value}};

    // ------------------------------------------------------------------------
    // Macro pins
    // ------------------------------------------------------------------------
    always_ff @(posedge bist_clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_addr  <= 9'd0;
            din_value  <= 1'b0;
            single_men <= 1'b0;
            single_wen <= 1'b0;
            single_ren <= 1'b0;
            dual_a_men <= 1'b0;
            dual_a_wen <= 1'b0;
            dual_a_ren <= 1'b0;
            dual_b_men <= 1'b0;
            dual_b_wen <= 1'b0;
            dual_b_ren <= 1'b0;
        end else begin
            bist_addr  <= address;
            din_value  <= write_value;
            single_men <= op_read || op_write;
            single_wen <= op_write;
            single_ren <= op_read;
            dual_a_men <= dual_in_range && (op_read || (op_write && !write_port_b));
            dual_a_wen <= dual_in_range && op_write && !write_port_b;
            dual_a_ren <= dual_in_range && op_read;
            dual_b_men <= dual_in_range && (op_read || (op_write && write_port_b));
            dual_b_wen <= dual_in_range && op_write && write_port_b;
            dual_b_ren <= dual_in_range && op_read;
        end
    end

    // ------------------------------------------------------------------------
    // Compare
    // ------------------------------------------------------------------------
    logic [CAPTURE_LATENCY:0] check_single;
    logic [CAPTURE_LATENCY:0] check_dual;
    logic [CAPTURE_LATENCY:0] expected;
    logic [31:0]              ohb_tx_a_capture;
    logic [7:0]               mismatch;
    logic                     mismatch_ohb_tx_a;
    logic [7:0]               macro_fail;

    // Port A of ohb_tx is read on add_clk in functional mode, so BIST reads
    // it into a register of its own on the BIST clock.
    always_ff @(posedge bist_clk or negedge rst_n) begin
        if (!rst_n) begin
            ohb_tx_a_capture <= 32'd0;
        end else begin
            ohb_tx_a_capture <= ohb_tx_a_dout;
        end
    end

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            mismatch[i] = |(capture[i] ^ {32{expected[CAPTURE_LATENCY]}});
        end
        mismatch_ohb_tx_a = |(ohb_tx_a_capture ^ {32{expected[CAPTURE_LATENCY]}});
    end

    always_comb begin
        macro_fail[IMEM0]  = check_single[CAPTURE_LATENCY] && mismatch[IMEM0];
        macro_fail[IMEM1]  = check_single[CAPTURE_LATENCY] && mismatch[IMEM1];
        macro_fail[DMEM0]  = check_single[CAPTURE_LATENCY] && mismatch[DMEM0];
        macro_fail[DMEM1]  = check_single[CAPTURE_LATENCY] && mismatch[DMEM1];
        macro_fail[RF0]    = check_dual[CAPTURE_LATENCY] && mismatch[RF0];
        macro_fail[RF1]    = check_dual[CAPTURE_LATENCY] && mismatch[RF1];
        macro_fail[OHB_RX] = check_dual[CAPTURE_LATENCY] && mismatch[OHB_RX];
        macro_fail[OHB_TX] = check_dual[CAPTURE_LATENCY] && (mismatch[OHB_TX] || mismatch_ohb_tx_a);
    end

    always_ff @(posedge bist_clk or negedge rst_n) begin
        if (!rst_n) begin
            check_single <= '0;
            check_dual   <= '0;
            expected     <= '0;
            fail_mask    <= 8'd0;
            done         <= 1'b0;
        end else begin
            check_single <= {check_single[CAPTURE_LATENCY-1:0], op_read};
            check_dual   <= {check_dual[CAPTURE_LATENCY-1:0], op_read && dual_in_range};
            expected     <= {expected[CAPTURE_LATENCY-1:0], read_value};

            if (state == S_IDLE) begin
                if (session) begin
                    fail_mask <= 8'd0;
                    done      <= 1'b0;
                end
            end else begin
                fail_mask <= fail_mask | macro_fail;
            end

            if (finished) begin
                done <= 1'b1;
            end
        end
    end

    assign fail = |fail_mask;

    // ------------------------------------------------------------------------
    // BIST_EN change check
    // ------------------------------------------------------------------------
    // A macro port may not be enabled in the cycle before or after a change
    // of its BIST_EN pin.
    logic any_port;
    logic any_port_seen;
    logic bist_en_seen;

    assign any_port = (|port_enable) || single_men || dual_a_men || dual_b_men;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            any_port_seen <= 1'b0;
            bist_en_seen  <= 1'b0;
        end else begin
            any_port_seen <= any_port;
            bist_en_seen  <= bist_en;

            if (bist_en != bist_en_seen) begin
                assert (!any_port && !any_port_seen)
                    else $error("macro port enabled next to a BIST_EN change");
            end
        end
    end

endmodule
