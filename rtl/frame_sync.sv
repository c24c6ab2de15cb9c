// ----------------------------------------------------------------------------
// frame_sync.sv : frame toggle synchronizer with edge detect
// ----------------------------------------------------------------------------
module frame_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic toggle,
    output logic level,
    output logic pulse
);

    logic toggle_sync;
    logic armed;

    tohp_sync u_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (toggle),
        .data_out (toggle_sync)
    );

    // The first edge after a reset of either end only arms the detector,
    // because the line side may leave reset in mid-frame or with its toggle
    // at 1.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            level <= 1'b0;
            armed <= 1'b0;
            pulse <= 1'b0;
        end else begin
            level <= toggle_sync;
            pulse <= armed && (toggle_sync != level);

            if (toggle_sync != level) begin
                armed <= 1'b1;
            end
        end
    end

endmodule
