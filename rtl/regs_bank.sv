// ----------------------------------------------------------------------------
// regs_bank.sv : clock-gated register bank
// ----------------------------------------------------------------------------
module regs_bank #(
    parameter int WIDTH = 32
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_mode,
    input  logic             enable,
    input  logic [WIDTH-1:0] data_in,
    output logic [WIDTH-1:0] data_out
);

    logic bank_clk;

    tohp_clock_gate u_gate (
        .clk_in      (clk),
        .enable      (enable),
        .test_enable (test_mode),
        .clk_out     (bank_clk)
    );

    always_ff @(posedge bank_clk or negedge rst_n) begin
        if (!rst_n) begin
            data_out <= '0;
        end else begin
            data_out <= data_in;
        end
    end

endmodule
