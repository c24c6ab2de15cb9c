// ----------------------------------------------------------------------------
// tohp_clock_buffer.sv : clock forwarding point
// ----------------------------------------------------------------------------
module tohp_clock_buffer (
    input  logic clk_in,
    output logic clk_out
);

    assign clk_out = clk_in;

endmodule
