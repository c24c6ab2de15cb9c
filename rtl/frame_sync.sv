// ----------------------------------------------------------------------------
// frame_sync.sv : frame toggle synchronizer with edge detect
// ----------------------------------------------------------------------------
module frame_sync #(
    parameter bit FIRST_EDGE_ARMS = 1'b1
) (
    input  logic clk,
    input  logic rst_n,
    input  logic level_rst_n,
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
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pulse <= 1'b0;
        end else begin
            pulse <= (armed || !FIRST_EDGE_ARMS) && (toggle_sync != level);
        end
    end

endmodule
