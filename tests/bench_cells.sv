// -----------------------------------------------------------------------------
// bench_cells.sv : kit cell models for Verilator bench builds
// -----------------------------------------------------------------------------

// The kit's cell models are built from UDPs, which Verilator does not read, so
// the cells that the RTL instantiates get their logic functions here. The
// SRAM macros keep the kit's own models.

// clock gate, enable latched while the clock is low
module sg13g2_slgcp_1 (
    input  logic CLK,
    input  logic GATE,
    input  logic SCE,
    output logic GCLK
);

    logic enable;

    always_latch begin
        if (!CLK) begin
            enable = GATE || SCE;
        end
    end

    assign GCLK = CLK && enable;

endmodule

module sg13g2_buf_1 (
    input  logic A,
    output logic X
);

    assign X = A;

endmodule

// pads
module sg13g2_IOPadIn (
    input  logic pad,
    output logic p2c
);

    assign p2c = pad;

endmodule

module sg13g2_IOPadOut16mA (
    input  logic c2p,
    output logic pad
);

    assign pad = c2p;

endmodule

module sg13g2_IOPadOut30mA (
    input  logic c2p,
    output logic pad
);

    assign pad = c2p;

endmodule

module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule
