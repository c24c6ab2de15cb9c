// ----------------------------------------------------------------------------
// config_sync.sv : line configuration handshake, core to line
// ----------------------------------------------------------------------------
module config_sync (
    input  logic        test_mode,

    // core end
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic [3:0]  core_au4,
    input  logic [11:0] core_enable,
    input  logic        core_update,
    output logic        acknowledged,

    // line end
    input  logic        line_clk,
    input  logic        line_rst_n,
    input  logic        line_cross_rst_n,
    output logic [3:0]  cfg_au4,
    output logic [11:0] cfg_enable,
    output logic        cfg_valid,
    output logic        cfg_load,
    output logic [11:0] cfg_restart
);

    // ------------------------------------------------------------------------
    // Core end
    // ------------------------------------------------------------------------
    logic [3:0]  held_au4;
    logic [11:0] held_enable;
    logic        request;
    logic        owed;
    logic        answer;
    logic        answer_sync;
    logic        pending;
    logic        send;
    logic        held_clk;

    assign pending = (request != answer_sync);
    assign send    = !pending && owed;

    tohp_clock_gate u_held_gate (
        .clk_in      (core_clk),
        .enable      (send),
        .test_enable (test_mode),
        .clk_out     (held_clk)
    );

    always_ff @(posedge held_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            held_au4    <= 4'd0;
            held_enable <= 12'd0;
        end else begin
            held_au4    <= core_au4;
            held_enable <= core_enable;
        end
    end

    // Either reset leaves a transfer owed, so the line end gets a fresh copy
    // after its own reset as well as after the core's.
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            request      <= 1'b0;
            owed         <= 1'b1;
            acknowledged <= 1'b0;
        end else begin
            if (send) begin
                request <= !request;
                owed    <= core_update;
            end else if (core_update) begin
                owed <= 1'b1;
            end

            acknowledged <= !pending && !owed && !core_update;
        end
    end

    tohp_sync u_answer_sync (
        .clk      (core_clk),
        .rst_n    (core_rst_n),
        .data_in  (answer),
        .data_out (answer_sync)
    );

    // ------------------------------------------------------------------------
    // Line end
    // ------------------------------------------------------------------------
    logic request_sync;
    logic cfg_clk;

    tohp_sync u_request_sync (
        .clk      (line_clk),
        .rst_n    (line_cross_rst_n),
        .data_in  (request),
        .data_out (request_sync)
    );

    always_ff @(posedge line_clk or negedge line_cross_rst_n) begin
        if (!line_cross_rst_n) begin
            answer <= 1'b0;
        end else begin
            answer <= request_sync;
        end
    end

    // The held registers are stable while the request is unanswered.
    assign cfg_load = request_sync != answer;

    tohp_clock_gate u_cfg_gate (
        .clk_in      (line_clk),
        .enable      (cfg_load),
        .test_enable (test_mode),
        .clk_out     (cfg_clk)
    );

    // channels whose enable or AU-4 bit the load changes
    logic [11:0] changed;

    always_comb begin
        for (int channel = 0; channel < 12; channel++) begin
            changed[channel] = (held_enable[channel] != cfg_enable[channel])
                               || (held_au4[channel / 3] != cfg_au4[channel / 3]);
        end
    end

    always_ff @(posedge cfg_clk or negedge line_rst_n) begin
        if (!line_rst_n) begin
            cfg_au4     <= 4'd0;
            cfg_enable  <= 12'd0;
            cfg_valid   <= 1'b0;
            cfg_restart <= 12'd0;
        end else begin
            cfg_au4     <= held_au4;
            cfg_enable  <= held_enable;
            cfg_valid   <= 1'b1;
            cfg_restart <= changed;
        end
    end

endmodule
