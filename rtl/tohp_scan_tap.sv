// ----------------------------------------------------------------------------
// tohp_scan_tap.sv : scan chain output tap
// ----------------------------------------------------------------------------
module tohp_scan_tap (
    input  logic chain_end,
    output logic scan_out
);

    // The flow reconnects the input to the last flop of the chain; the cell
    // gives it a fixed instance name to find.
    sg13g2_buf_1 u_cell (
        .A (chain_end),
        .X (scan_out)
    );

endmodule
