// ----------------------------------------------------------------------------
// tohp.sv : Madurai-TOHP chip with pad ring
// ----------------------------------------------------------------------------
module tohp #(
    parameter int SCHED_ENTRIES = 124
) (
    // west edge
    input  logic       rx_clk,
    input  logic [7:0] rx_data,
    input  logic       rx_los,
    output logic       tx_clk,
    output logic [7:0] tx_data,

    // east edge
    output logic       drop_clk,
    output logic [7:0] drop_data,
    output logic       drop_spe,
    output logic       drop_j1,
    input  logic       add_clk,
    input  logic [7:0] add_data,
    input  logic       add_spe,
    input  logic       add_j1,

    // south edge
    input  logic       core_clk,
    input  logic       rst_n,
    input  logic       spi_sclk,
    input  logic       spi_cs_n,
    input  logic       spi_mosi,
    output logic       spi_miso,
    output logic       irq_n,
    output logic       alarm_rx,
    output logic       alarm_core,
    input  logic       test_mode,
    input  logic       scan_en,
    input  logic       bist_mode,
    output logic       bist_done,
    output logic       bist_fail
);

    // ------------------------------------------------------------------------
    // Core side of the pads
    // ------------------------------------------------------------------------
    logic       rx_clk_in;
    logic [7:0] rx_data_in;
    logic       rx_los_in;
    logic       tx_clk_out;
    logic [7:0] tx_data_out;
    logic       drop_clk_out;
    logic [7:0] drop_data_out;
    logic       drop_spe_out;
    logic       drop_j1_out;
    logic       add_clk_in;
    logic [7:0] add_data_in;
    logic       add_spe_in;
    logic       add_j1_in;
    logic       core_clk_in;
    logic       rst_n_in;
    logic       spi_sclk_in;
    logic       spi_cs_n_in;
    logic       spi_mosi_in;
    logic       spi_miso_out;
    logic       irq_n_out;
    logic       alarm_rx_out;
    logic       alarm_core_out;
    logic       test_mode_in;
    logic       scan_en_in;
    logic       bist_mode_in;
    logic       bist_done_out;
    logic       bist_fail_out;

    // ------------------------------------------------------------------------
    // Signal pads
    // ------------------------------------------------------------------------
    // west edge
    tohp_pad_in                    u_pad_rx_clk      (.pad (rx_clk),       .core (rx_clk_in));
    tohp_pad_in                    u_pad_rx_data_0   (.pad (rx_data[0]),   .core (rx_data_in[0]));
    tohp_pad_in                    u_pad_rx_data_1   (.pad (rx_data[1]),   .core (rx_data_in[1]));
    tohp_pad_in                    u_pad_rx_data_2   (.pad (rx_data[2]),   .core (rx_data_in[2]));
    tohp_pad_in                    u_pad_rx_data_3   (.pad (rx_data[3]),   .core (rx_data_in[3]));
    tohp_pad_in                    u_pad_rx_data_4   (.pad (rx_data[4]),   .core (rx_data_in[4]));
    tohp_pad_in                    u_pad_rx_data_5   (.pad (rx_data[5]),   .core (rx_data_in[5]));
    tohp_pad_in                    u_pad_rx_data_6   (.pad (rx_data[6]),   .core (rx_data_in[6]));
    tohp_pad_in                    u_pad_rx_data_7   (.pad (rx_data[7]),   .core (rx_data_in[7]));
    tohp_pad_in                    u_pad_rx_los      (.pad (rx_los),       .core (rx_los_in));
    tohp_pad_out                   u_pad_tx_clk      (.pad (tx_clk),       .core (tx_clk_out));
    tohp_pad_out                   u_pad_tx_data_0   (.pad (tx_data[0]),   .core (tx_data_out[0]));
    tohp_pad_out                   u_pad_tx_data_1   (.pad (tx_data[1]),   .core (tx_data_out[1]));
    tohp_pad_out                   u_pad_tx_data_2   (.pad (tx_data[2]),   .core (tx_data_out[2]));
    tohp_pad_out                   u_pad_tx_data_3   (.pad (tx_data[3]),   .core (tx_data_out[3]));
    tohp_pad_out                   u_pad_tx_data_4   (.pad (tx_data[4]),   .core (tx_data_out[4]));
    tohp_pad_out                   u_pad_tx_data_5   (.pad (tx_data[5]),   .core (tx_data_out[5]));
    tohp_pad_out                   u_pad_tx_data_6   (.pad (tx_data[6]),   .core (tx_data_out[6]));
    tohp_pad_out                   u_pad_tx_data_7   (.pad (tx_data[7]),   .core (tx_data_out[7]));

    // east edge
    tohp_pad_out #(.DRIVE_MA (30)) u_pad_drop_clk    (.pad (drop_clk),     .core (drop_clk_out));
    tohp_pad_out #(.DRIVE_MA (30)) u_pad_drop_data_0 (.pad (drop_data[0]), .core (drop_data_out[0]));
    tohp_pad_out #(.DRIVE_MA (30)) u_pad_drop_data_1 (.pad (drop_data[1]), .core (drop_data_out[1]));
    tohp_pad_out #(.DRIVE_MA (30)) u_pad_drop_data_2 (.pad (drop_data[2]), .core (drop_data_out[2]));
    tohp_pad_out #(.DRIVE_MA (30)) u_pad_drop_data_3 (.pad (drop_data[3]), .core (drop_data_out[3]));
    tohp_pad_out #(.DRIVE_MA (30)) u_pad_drop_data_4 (.pad (drop_data[4]), .core (drop_data_out[4]));
    tohp_pad_out #(.DRIVE_MA (30)) u_pad_drop_data_5 (.pad (drop_data[5]), .core (drop_data_out[5]));
    tohp_pad_out #(.DRIVE_MA (30)) u_pad_drop_data_6 (.pad (drop_data[6]), .core (drop_data_out[6]));
    tohp_pad_out #(.DRIVE_MA (30)) u_pad_drop_data_7 (.pad (drop_data[7]), .core (drop_data_out[7]));
    tohp_pad_out #(.DRIVE_MA (30)) u_pad_drop_spe    (.pad (drop_spe),     .core (drop_spe_out));
    tohp_pad_out #(.DRIVE_MA (30)) u_pad_drop_j1     (.pad (drop_j1),      .core (drop_j1_out));
    tohp_pad_in                    u_pad_add_clk     (.pad (add_clk),      .core (add_clk_in));
    tohp_pad_in                    u_pad_add_data_0  (.pad (add_data[0]),  .core (add_data_in[0]));
    tohp_pad_in                    u_pad_add_data_1  (.pad (add_data[1]),  .core (add_data_in[1]));
    tohp_pad_in                    u_pad_add_data_2  (.pad (add_data[2]),  .core (add_data_in[2]));
    tohp_pad_in                    u_pad_add_data_3  (.pad (add_data[3]),  .core (add_data_in[3]));
    tohp_pad_in                    u_pad_add_data_4  (.pad (add_data[4]),  .core (add_data_in[4]));
    tohp_pad_in                    u_pad_add_data_5  (.pad (add_data[5]),  .core (add_data_in[5]));
    tohp_pad_in                    u_pad_add_data_6  (.pad (add_data[6]),  .core (add_data_in[6]));
    tohp_pad_in                    u_pad_add_data_7  (.pad (add_data[7]),  .core (add_data_in[7]));
    tohp_pad_in                    u_pad_add_spe     (.pad (add_spe),      .core (add_spe_in));
    tohp_pad_in                    u_pad_add_j1      (.pad (add_j1),       .core (add_j1_in));

    // south edge
    tohp_pad_in                    u_pad_core_clk    (.pad (core_clk),     .core (core_clk_in));
    tohp_pad_in                    u_pad_rst_n       (.pad (rst_n),        .core (rst_n_in));
    tohp_pad_in                    u_pad_spi_sclk    (.pad (spi_sclk),     .core (spi_sclk_in));
    tohp_pad_in                    u_pad_spi_cs_n    (.pad (spi_cs_n),     .core (spi_cs_n_in));
    tohp_pad_in                    u_pad_spi_mosi    (.pad (spi_mosi),     .core (spi_mosi_in));
    tohp_pad_out                   u_pad_spi_miso    (.pad (spi_miso),     .core (spi_miso_out));
    tohp_pad_out                   u_pad_irq_n       (.pad (irq_n),        .core (irq_n_out));
    tohp_pad_out                   u_pad_alarm_rx    (.pad (alarm_rx),     .core (alarm_rx_out));
    tohp_pad_out                   u_pad_alarm_core  (.pad (alarm_core),   .core (alarm_core_out));
    tohp_pad_in                    u_pad_test_mode   (.pad (test_mode),    .core (test_mode_in));
    // The scan enable has no load until the flow inserts the chains.
    tohp_pad_in                    u_pad_scan_en     (.pad (scan_en),      .core (scan_en_in));
    tohp_pad_in                    u_pad_bist_mode   (.pad (bist_mode),    .core (bist_mode_in));
    tohp_pad_out                   u_pad_bist_done   (.pad (bist_done),    .core (bist_done_out));
    tohp_pad_out                   u_pad_bist_fail   (.pad (bist_fail),    .core (bist_fail_out));

    // ------------------------------------------------------------------------
    // Supply pads
    // ------------------------------------------------------------------------
    tohp_pad_supply #(.KIND ("vdd"))   u_pad_vdd_w ();
    tohp_pad_supply #(.KIND ("vss"))   u_pad_vss_w ();
    tohp_pad_supply #(.KIND ("iovdd")) u_pad_iovdd_w ();
    tohp_pad_supply #(.KIND ("iovss")) u_pad_iovss_w ();

    tohp_pad_supply #(.KIND ("vdd"))   u_pad_vdd_e ();
    tohp_pad_supply #(.KIND ("vss"))   u_pad_vss_e ();
    tohp_pad_supply #(.KIND ("iovdd")) u_pad_iovdd_e ();
    tohp_pad_supply #(.KIND ("iovss")) u_pad_iovss_e ();

    tohp_pad_supply #(.KIND ("vdd"))   u_pad_vdd_s ();
    tohp_pad_supply #(.KIND ("vss"))   u_pad_vss_s ();
    tohp_pad_supply #(.KIND ("iovdd")) u_pad_iovdd_s ();
    tohp_pad_supply #(.KIND ("iovss")) u_pad_iovss_s ();

    tohp_pad_supply #(.KIND ("vdd"))   u_pad_vdd_n0 ();
    tohp_pad_supply #(.KIND ("vss"))   u_pad_vss_n0 ();
    tohp_pad_supply #(.KIND ("iovdd")) u_pad_iovdd_n0 ();
    tohp_pad_supply #(.KIND ("iovss")) u_pad_iovss_n0 ();

    tohp_pad_supply #(.KIND ("vdd"))   u_pad_vdd_n1 ();
    tohp_pad_supply #(.KIND ("vss"))   u_pad_vss_n1 ();
    tohp_pad_supply #(.KIND ("iovdd")) u_pad_iovdd_n1 ();
    tohp_pad_supply #(.KIND ("iovss")) u_pad_iovss_n1 ();

    // ------------------------------------------------------------------------
    // Core
    // ------------------------------------------------------------------------
    tohp_core #(
        .SCHED_ENTRIES (SCHED_ENTRIES)
    ) u_core (
        .rx_clk     (rx_clk_in),
        .rx_data    (rx_data_in),
        .rx_los     (rx_los_in),
        .tx_clk     (tx_clk_out),
        .tx_data    (tx_data_out),
        .drop_clk   (drop_clk_out),
        .drop_data  (drop_data_out),
        .drop_spe   (drop_spe_out),
        .drop_j1    (drop_j1_out),
        .add_clk    (add_clk_in),
        .add_data   (add_data_in),
        .add_spe    (add_spe_in),
        .add_j1     (add_j1_in),
        .core_clk   (core_clk_in),
        .rst_n      (rst_n_in),
        .spi_sclk   (spi_sclk_in),
        .spi_cs_n   (spi_cs_n_in),
        .spi_mosi   (spi_mosi_in),
        .spi_miso   (spi_miso_out),
        .irq_n      (irq_n_out),
        .alarm_rx   (alarm_rx_out),
        .alarm_core (alarm_core_out),
        .test_mode  (test_mode_in),
        .bist_mode  (bist_mode_in),
        .bist_done  (bist_done_out),
        .bist_fail  (bist_fail_out)
    );

endmodule
