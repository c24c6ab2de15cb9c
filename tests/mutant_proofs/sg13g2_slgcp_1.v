// ----------------------------------------------------------------------------
// sg13g2_slgcp_1.v : behavioural latch clock gate for the proofs
// ----------------------------------------------------------------------------
// The latch is open while CLK is low, as in the kit cell, so GATE and SCE
// reach GCLK only at the next rising edge.
module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire CLK,
    input  wire GATE,
    input  wire SCE
);

    reg enable_latch;

    always @*
        if (!CLK)
            enable_latch = GATE | SCE;

    assign GCLK = CLK & enable_latch;

endmodule
