// ----------------------------------------------------------------------------
// tohp_reset_sync.sv : reset synchronizer with test bypass
// ----------------------------------------------------------------------------
module tohp_reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    input  logic test_rst_n,
    output logic rst_out_n
);

    logic stage1;
    logic stage2;

    // asynchronous assertion, synchronous release
    always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // In test mode the pad reset drives the domain directly, so scan capture
    // and shift see a controllable reset.
    assign rst_out_n = test_mode ? test_rst_n : stage2;

endmodule
