// ----------------------------------------------------------------------------
// reset_ctrl.sv : domain and crossing resets
// ----------------------------------------------------------------------------
module reset_ctrl (
    input  logic core_clk,
    input  logic rx_clk,
    input  logic add_clk,
    input  logic rst_n,
    input  logic test_mode,

    // soft resets and BIST hold, core domain
    input  logic core_soft_reset,
    input  logic rx_soft_reset,
    input  logic tx_soft_reset,
    input  logic line_hold,

    // domain resets
    output logic core_base_rst_n,
    output logic core_rst_n,
    output logic rx_rst_n,
    output logic add_rst_n,

    // crossing ends, cleared by either domain
    output logic core_rx_rst_n,
    output logic core_add_rst_n,
    output logic rx_core_rst_n,
    output logic add_core_rst_n,

    // clock activity dividers, pad reset only
    output logic rx_monitor_rst_n,
    output logic add_monitor_rst_n
);

    // ------------------------------------------------------------------------
    // Domain resets
    // ------------------------------------------------------------------------
    logic core_request_n;
    logic rx_request_n;
    logic add_request_n;

    // Soft resets and the BIST hold come from scan flops, so in test mode the
    // synchronizers take the pad reset alone and keep their chains shifting.
    assign core_request_n = test_mode ? rst_n : rst_n && !core_soft_reset;
    assign rx_request_n   = test_mode ? rst_n : rst_n && !rx_soft_reset && !line_hold;
    assign add_request_n  = test_mode ? rst_n : rst_n && !tx_soft_reset && !line_hold;

    // host port, registers and test controller
    tohp_reset_sync u_core_base (
        .clk        (core_clk),
        .rst_in_n   (rst_n),
        .test_mode  (test_mode),
        .test_rst_n (rst_n),
        .rst_out_n  (core_base_rst_n)
    );

    tohp_reset_sync u_core (
        .clk        (core_clk),
        .rst_in_n   (core_request_n),
        .test_mode  (test_mode),
        .test_rst_n (rst_n),
        .rst_out_n  (core_rst_n)
    );

    tohp_reset_sync u_rx (
        .clk        (rx_clk),
        .rst_in_n   (rx_request_n),
        .test_mode  (test_mode),
        .test_rst_n (rst_n),
        .rst_out_n  (rx_rst_n)
    );

    tohp_reset_sync u_add (
        .clk        (add_clk),
        .rst_in_n   (add_request_n),
        .test_mode  (test_mode),
        .test_rst_n (rst_n),
        .rst_out_n  (add_rst_n)
    );

    // ------------------------------------------------------------------------
    // Crossing ends
    // ------------------------------------------------------------------------
    // Each end of a core to line crossing is reset by both domains, so a reset
    // of one domain alone leaves no toggle at a stale phase.
    logic core_rx_request_n;
    logic core_add_request_n;

    assign core_rx_request_n  = core_rst_n && rx_rst_n;
    assign core_add_request_n = core_rst_n && add_rst_n;

    tohp_reset_sync u_core_rx (
        .clk        (core_clk),
        .rst_in_n   (core_rx_request_n),
        .test_mode  (test_mode),
        .test_rst_n (rst_n),
        .rst_out_n  (core_rx_rst_n)
    );

    tohp_reset_sync u_core_add (
        .clk        (core_clk),
        .rst_in_n   (core_add_request_n),
        .test_mode  (test_mode),
        .test_rst_n (rst_n),
        .rst_out_n  (core_add_rst_n)
    );

    tohp_reset_sync u_rx_core (
        .clk        (rx_clk),
        .rst_in_n   (core_rx_request_n),
        .test_mode  (test_mode),
        .test_rst_n (rst_n),
        .rst_out_n  (rx_core_rst_n)
    );

    tohp_reset_sync u_add_core (
        .clk        (add_clk),
        .rst_in_n   (core_add_request_n),
        .test_mode  (test_mode),
        .test_rst_n (rst_n),
        .rst_out_n  (add_core_rst_n)
    );

    // ------------------------------------------------------------------------
    // Clock activity dividers
    // ------------------------------------------------------------------------
    // The dividers ignore soft resets and the BIST hold, so holding a line
    // domain never reads as a lost clock.
    tohp_reset_sync u_rx_monitor (
        .clk        (rx_clk),
        .rst_in_n   (rst_n),
        .test_mode  (test_mode),
        .test_rst_n (rst_n),
        .rst_out_n  (rx_monitor_rst_n)
    );

    tohp_reset_sync u_add_monitor (
        .clk        (add_clk),
        .rst_in_n   (rst_n),
        .test_mode  (test_mode),
        .test_rst_n (rst_n),
        .rst_out_n  (add_monitor_rst_n)
    );

endmodule
