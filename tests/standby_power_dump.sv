// ----------------------------------------------------------------------------
// standby_power_dump.sv : chip activity window for power
// ----------------------------------------------------------------------------
`timescale 1ns/1ps
module standby_power_dump;

    real   start_us;
    real   length_us;
    string file_name;

    // The window closes the run, so the bench's own verdict never comes.
    initial begin
        start_us  = 0.0;
        length_us = 0.0;
        file_name = "activity.vcd";
        void'($value$plusargs("window_start_us=%f", start_us));
        void'($value$plusargs("window_us=%f", length_us));
        void'($value$plusargs("vcd=%s", file_name));
        if (length_us <= 0.0) begin
            $display("POWER WINDOW FAIL: no +window_us");
            $finish;
        end

        #(start_us * 1000.0);
        // Depth 2 takes the pins of every cell, which read_vcd annotates,
        // where the nets of the flat level alone would match no pin.
        $dumpfile(file_name);
        $dumpvars(2, tohp_tb.dut);

        #(length_us * 1000.0);
        $dumpflush;
        $display("power window %.1f us to %.1f us, bench errors %0d", start_us, start_us + length_us,
                 tohp_tb.total_errors);
        if (tohp_tb.total_errors == 0) begin
            $display("POWER WINDOW PASS");
        end else begin
            $display("POWER WINDOW FAIL");
        end
        $finish;
    end

endmodule
