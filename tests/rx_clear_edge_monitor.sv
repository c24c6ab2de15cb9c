// -----------------------------------------------------------------------------
// rx_clear_edge_monitor.sv : receive frame pulses from flips only
// -----------------------------------------------------------------------------

// Bound into tohp_core by tests/rx_clear_edge.sh. The receive toggle changes
// in two ways: a flip by the capture at a frame start, with the receive
// domain out of reset, and its return to 0 when a receive reset clears it.
// Only a flip may make a frame pulse in the core. The receive detector's
// arming is cleared by the pad reset alone, so the first flip after the pad
// reset only arms it, and the core may give at most one pulse for each later
// flip. A pulse beyond that count came from a clearing edge.
//
// The monitor prints its counts at the end, so that the script can refuse a
// run that met no clearing edge, which would check nothing.

module rx_clear_edge_monitor (
    input logic rx_rst_n,
    input logic rx_frame_toggle,
    input logic core_clk,
    input logic core_base_rst_n,
    input logic rx_frame_pulse
);

    // counts since the last pad reset, for the check
    int flips_since;
    int pulses_since;

    // counts over the whole run, for the summary
    int flips;
    int clears;
    int pulses;
    int misses;

    initial begin
        flips_since  = 0;
        pulses_since = 0;
        flips        = 0;
        clears       = 0;
        pulses       = 0;
        misses       = 0;
    end

    // A reset clears the toggle asynchronously, after rx_rst_n has fallen.
    always @(rx_frame_toggle or negedge core_base_rst_n) begin
        if (!core_base_rst_n) begin
            flips_since  = 0;
            pulses_since = 0;
        end else if (rx_rst_n === 1'b1) begin
            flips_since = flips_since + 1;
            flips       = flips + 1;
        end else begin
            clears = clears + 1;
        end
    end

    always @(posedge core_clk) begin
        if (core_base_rst_n && rx_frame_pulse === 1'b1) begin
            pulses_since = pulses_since + 1;
            pulses       = pulses + 1;
            if (pulses_since > flips_since - 1) begin
                misses = misses + 1;
                $display("MONITOR FAIL at %0t: receive frame pulse %0d after %0d flips since the pad reset, %0d clearing edges in the run",
                         $time, pulses_since, flips_since, clears);
            end
        end
    end

    final begin
        $display("MONITOR flips %0d clears %0d pulses %0d misses %0d", flips, clears, pulses, misses);
    end

endmodule

bind tohp_core rx_clear_edge_monitor u_rx_clear_edge_monitor (
    .rx_rst_n        (rx_rst_n),
    .rx_frame_toggle (rx_frame_toggle),
    .core_clk        (core_clk),
    .core_base_rst_n (core_base_rst_n),
    .rx_frame_pulse  (rx_frame_pulse)
);
