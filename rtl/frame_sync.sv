// ----------------------------------------------------------------------------
// frame_sync.sv : frame toggle synchronizer with edge detect
// ----------------------------------------------------------------------------
module frame_sync #(
    parameter bit FIRST_EDGE_ARMS = 1'b1,
    parameter bit CORE_RESET_EDGE = 1'b0
) (
    input  logic clk,
    input  logic rst_n,
    input  logic level_rst_n,
    input  logic core_rst_n,
    input  logic busy,
    input  logic toggle,
    output logic level,
    output logic pulse
);

    logic toggle_sync;
    logic armed;

    tohp_sync u_sync (
        .clk      (clk),
        .rst_n    (level_rst_n),
        .data_in  (toggle),
        .data_out (toggle_sync)
    );

    // The synchronizer, the level and the arming have their own reset, so
    // that an end which keeps following the toggle through a reset of the
    // other logic shows no edge when that reset ends, and a detector that
    // was armed stays armed.
    always_ff @(posedge clk or negedge level_rst_n) begin
        if (!level_rst_n) begin
            level <= 1'b0;
            armed <= 1'b0;
        end else begin
            level <= toggle_sync;

            if (toggle_sync != level) begin
                armed <= 1'b1;
            end
        end
    end

    // With FIRST_EDGE_ARMS set, the first edge after the level's reset only
    // arms the detector, because the line side may leave reset in mid-frame
    // or with its toggle at 1. The pulse is held in reset by either end's
    // reset.
    logic catch_up;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pulse <= 1'b0;
        end else begin
            pulse <= (armed || !FIRST_EDGE_ARMS) && ((toggle_sync != level) || catch_up);
        end
    end

    // With CORE_RESET_EDGE set, a level whose pulse has not been served to
    // the end (busy low again) when a core reset comes gives one pulse as the
    // detector leaves reset. The level taken is kept through a core reset,
    // and follows the toggle through the other resets of the detector, whose
    // clearing of the toggle is no flip.
    if (CORE_RESET_EDGE) begin : g_core_reset_edge
        logic running;
        logic core_running;
        logic taken;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                running <= 1'b0;
            end else begin
                running <= 1'b1;
            end
        end

        always_ff @(posedge clk or negedge core_rst_n) begin
            if (!core_rst_n) begin
                core_running <= 1'b0;
            end else if (running) begin
                core_running <= 1'b1;
            end
        end

        always_ff @(posedge clk or negedge level_rst_n) begin
            if (!level_rst_n) begin
                taken <= 1'b0;
            end else if ((running || core_running) && !busy && !pulse && (toggle_sync == level)) begin
                taken <= toggle_sync;
            end
        end

        assign catch_up = !running && !core_running && (toggle_sync != taken);
    end else begin : g_no_core_reset_edge
        assign catch_up = 1'b0;
    end

endmodule
