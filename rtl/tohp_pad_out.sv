// ----------------------------------------------------------------------------
// tohp_pad_out.sv : output pad, 16 mA or 30 mA
// ----------------------------------------------------------------------------
module tohp_pad_out #(
    parameter int DRIVE_MA = 16
) (
    input  logic core,
    output logic pad
);

    if (DRIVE_MA == 30) begin : g_30ma
        (* keep *) sg13g2_IOPadOut30mA u_cell (
            .c2p (core),
            .pad (pad)
        );
    end else begin : g_16ma
        (* keep *) sg13g2_IOPadOut16mA u_cell (
            .c2p (core),
            .pad (pad)
        );
    end

endmodule
