// ----------------------------------------------------------------------------
// tohp_core.sv : chip core inside the pad ring
// ----------------------------------------------------------------------------
module tohp_core #(
    parameter int SCHED_ENTRIES = 124
) (
    // receive line and drop bus
    input  logic       rx_clk,
    input  logic [7:0] rx_data,
    input  logic       rx_los,
    output logic       drop_clk,
    output logic [7:0] drop_data,
    output logic       drop_spe,
    output logic       drop_j1,

    // add bus and transmit line
    input  logic       add_clk,
    input  logic [7:0] add_data,
    input  logic       add_spe,
    input  logic       add_j1,
    output logic       tx_clk,
    output logic [7:0] tx_data,

    // host, alarms and test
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
    input  logic       bist_mode,
    output logic       bist_done,
    output logic       bist_fail
);

    // ------------------------------------------------------------------------
    // Declarations
    // ------------------------------------------------------------------------
    // resets
    logic        core_base_rst_n;
    logic        core_rst_n;
    logic        rx_rst_n;
    logic        add_rst_n;
    logic        core_rx_rst_n;
    logic        core_add_rst_n;
    logic        rx_core_rst_n;
    logic        add_core_rst_n;
    logic        rx_monitor_rst_n;
    logic        add_monitor_rst_n;

    // transmit root clock
    logic        tx_clock_enable;
    logic        tx_gated_clk;

    // control and status registers
    logic        sched_enable;
    logic        rx_soft_reset;
    logic        tx_soft_reset;
    logic        core_soft_reset;
    logic        bist_start;
    logic [3:0]  au4_mode;
    logic [11:0] channel_enable;
    logic        line_config_write;
    logic        rx_config_ack;
    logic        tx_config_ack;

    // host bus
    logic        host_req;
    logic        host_imem;
    logic        host_write;
    logic [9:0]  host_addr;
    logic [31:0] host_wdata;
    logic        host_ack;
    logic [31:0] host_rdata;
    logic        table_req;
    logic        table_write;
    logic [6:0]  table_addr;
    logic [21:0] table_wdata;
    logic        table_ack;
    logic [21:0] table_rdata;
    logic [7:0]  host_reg_addr;
    logic        host_reg_read;
    logic        host_reg_write;
    logic [31:0] host_reg_wdata;
    logic [31:0] host_reg_rdata;

    // events
    logic        event_start;
    logic [9:0]  event_pc;
    logic [2:0]  event_context;
    logic [7:0]  event_argument;
    logic [6:0]  event_index;
    logic        event_stop;
    logic        event_window;
    logic        sched_frame_start;
    logic        entry_skipped;
    logic        cpu_busy;
    logic        event_done;
    logic        event_abort;
    logic [9:0]  abort_pc;
    logic [2:0]  abort_cause;
    logic        event_overrun;

    // processor I/O bus
    logic        io_valid;
    logic        io_write;
    logic [31:0] io_addr;
    logic [31:0] io_wdata;
    logic [31:0] io_rdata;
    logic [2:0]  io_reg_addr;
    logic        io_reg_read;
    logic        io_reg_write;
    logic [31:0] io_reg_wdata;
    logic [31:0] io_reg_rdata;
    logic        io_table_read;
    logic [6:0]  io_table_index;
    logic [21:0] io_table_rdata;
    logic        store_valid;
    logic [7:0]  store_addr;
    logic [31:0] store_data;

    // test
    logic        sched_hold;
    logic        line_hold;
    logic        bist_active;
    logic        bist_clk;
    logic        bist_en;
    logic [8:0]  bist_addr;
    logic [31:0] bist_din;
    logic        single_men;
    logic        single_wen;
    logic        single_ren;
    logic        dual_a_men;
    logic        dual_a_wen;
    logic        dual_a_ren;
    logic        dual_b_men;
    logic        dual_b_wen;
    logic        dual_b_ren;
    logic [31:0] capture_imem0;
    logic [31:0] capture_imem1;
    logic [31:0] capture_dmem0;
    logic [31:0] capture_dmem1;
    logic [31:0] capture_rf0;
    logic [31:0] capture_rf1;
    logic [31:0] capture_ohb_rx;
    logic [31:0] capture_ohb_tx;
    logic [7:0]  bist_fail_mask;

    // receive path
    logic [3:0]  rx_cfg_au4;
    logic [11:0] rx_cfg_enable;
    logic        rx_cfg_valid;
    logic        rx_cfg_load;
    logic [11:0] rx_cfg_restart;
    logic [7:0]  line_data;
    logic [3:0]  line_row;
    logic [10:0] line_column;
    logic        line_valid;
    logic        line_frame_start;
    logic [3:0]  b1_errors;
    logic [6:0]  b2_errors;
    logic        rx_los_line;
    logic        rx_oof;
    logic        rx_lof;
    logic [7:0]  drop_data_line;
    logic        path_valid;
    logic        path_frame_start;
    logic        path_toh;
    logic [4:0]  path_toh_word;
    logic [1:0]  path_toh_lane;
    logic        path_poh;
    logic [3:0]  path_channel;
    logic [3:0]  path_poh_row;
    logic        path_b3_check;
    logic [3:0]  path_b3_errors;
    logic [3:0]  status_channel;
    logic [14:0] status_pointer;
    logic [11:0] rx_lop;
    logic [11:0] rx_ais;
    logic        rx_frame_toggle;

    // transmit path
    logic [3:0]  tx_cfg_au4;
    logic [11:0] tx_cfg_enable;
    logic        tx_cfg_valid;
    logic        add_framed;
    logic [3:0]  add_index;
    logic [3:0]  add_slot;
    logic        ahead_spe;
    logic        ahead_h3;
    logic        ahead_stuff;
    logic [9:0]  j1_offset;
    logic        j1_seen;
    logic [7:0]  delayed_data;
    logic        delayed_j1;
    logic [3:0]  delayed_row;
    logic [6:0]  delayed_group;
    logic [7:0]  stream_data;
    logic        stream_framed;
    logic [3:0]  stream_row;
    logic [6:0]  stream_group;
    logic [3:0]  stream_index;
    logic        tx_toggle;

    // overhead buffers
    logic        ohb_rx_a_men;
    logic        ohb_rx_a_wen;
    logic        ohb_rx_a_ren;
    logic [7:0]  ohb_rx_a_addr;
    logic [31:0] ohb_rx_a_din;
    logic [31:0] ohb_rx_a_bm;
    logic [31:0] ohb_rx_unused_dout;
    logic        ohb_rx_b_men;
    logic        ohb_rx_b_ren;
    logic [7:0]  ohb_rx_b_addr;
    logic [31:0] ohb_rx_b_dout;
    logic        ohb_tx_a_men;
    logic        ohb_tx_a_wen;
    logic        ohb_tx_a_ren;
    logic [7:0]  ohb_tx_a_addr;
    logic [31:0] ohb_tx_a_bm;
    logic [31:0] ohb_tx_a_dout;
    logic        ohb_tx_b_men;
    logic        ohb_tx_b_wen;
    logic        ohb_tx_b_ren;
    logic [7:0]  ohb_tx_b_addr;
    logic [31:0] ohb_tx_b_din;
    logic [31:0] ohb_tx_b_dout;

    // crossings into the core
    logic        rx_frame_level;
    logic        rx_frame_pulse;
    logic        tx_frame_level;
    logic        tx_frame_pulse;
    logic        rx_half;
    logic        tx_half;
    logic        rx_los_sync;
    logic        rx_oof_sync;
    logic        rx_lof_sync;
    logic [11:0] rx_lop_sync;
    logic [11:0] rx_ais_sync;
    logic [11:0] channel_defect;
    logic        rx_clock_active;
    logic        add_clock_active;

    // ------------------------------------------------------------------------
    // Resets and clocks
    // ------------------------------------------------------------------------
    reset_ctrl u_reset_ctrl (
        .core_clk          (core_clk),
        .rx_clk            (rx_clk),
        .add_clk           (add_clk),
        .rst_n             (rst_n),
        .test_mode         (test_mode),
        .core_soft_reset   (core_soft_reset),
        .rx_soft_reset     (rx_soft_reset),
        .tx_soft_reset     (tx_soft_reset),
        .line_hold         (line_hold),
        .core_base_rst_n   (core_base_rst_n),
        .core_rst_n        (core_rst_n),
        .rx_rst_n          (rx_rst_n),
        .add_rst_n         (add_rst_n),
        .core_rx_rst_n     (core_rx_rst_n),
        .core_add_rst_n    (core_add_rst_n),
        .rx_core_rst_n     (rx_core_rst_n),
        .add_core_rst_n    (add_core_rst_n),
        .rx_monitor_rst_n  (rx_monitor_rst_n),
        .add_monitor_rst_n (add_monitor_rst_n)
    );

    // transmit root gate, closed while no channel is provisioned
    tx_clock_control u_tx_clock_control (
        .clk             (add_clk),
        .rst_n           (add_rst_n),
        .cfg_valid       (tx_cfg_valid),
        .cfg_enable      (tx_cfg_enable),
        .tx_clock_enable (tx_clock_enable)
    );

    tohp_clock_gate u_tx_clock_gate (
        .clk_in      (add_clk),
        .enable      (tx_clock_enable),
        .test_enable (test_mode),
        .clk_out     (tx_gated_clk)
    );

    // forwarded clocks, from the branches that clock the bus registers
    tohp_clock_buffer u_drop_clk_buffer (
        .clk_in  (rx_clk),
        .clk_out (drop_clk)
    );

    tohp_clock_buffer u_tx_clk_buffer (
        .clk_in  (tx_gated_clk),
        .clk_out (tx_clk)
    );

    // ------------------------------------------------------------------------
    // Host port and registers
    // ------------------------------------------------------------------------
    host_spi u_host_spi (
        .clk         (core_clk),
        .rst_n       (core_base_rst_n),
        .test_mode   (test_mode),
        .spi_sclk    (spi_sclk),
        .spi_cs_n    (spi_cs_n),
        .spi_mosi    (spi_mosi),
        .spi_miso    (spi_miso),
        .host_req    (host_req),
        .host_imem   (host_imem),
        .host_write  (host_write),
        .host_addr   (host_addr),
        .host_wdata  (host_wdata),
        .host_ack    (host_ack),
        .host_rdata  (host_rdata),
        .table_req   (table_req),
        .table_write (table_write),
        .table_addr  (table_addr),
        .table_wdata (table_wdata),
        .table_ack   (table_ack),
        .table_rdata (table_rdata),
        .reg_addr    (host_reg_addr),
        .reg_read    (host_reg_read),
        .reg_write   (host_reg_write),
        .reg_wdata   (host_reg_wdata),
        .reg_rdata   (host_reg_rdata)
    );

    regs u_regs (
        .clk               (core_clk),
        .rst_n             (core_base_rst_n),
        .test_mode         (test_mode),
        .host_addr         (host_reg_addr),
        .host_read         (host_reg_read),
        .host_write        (host_reg_write),
        .host_wdata        (host_reg_wdata),
        .host_rdata        (host_reg_rdata),
        .io_addr           (io_reg_addr),
        .io_read           (io_reg_read),
        .io_write          (io_reg_write),
        .io_wdata          (io_reg_wdata),
        .io_rdata          (io_reg_rdata),
        .sched_enable      (sched_enable),
        .rx_soft_reset     (rx_soft_reset),
        .tx_soft_reset     (tx_soft_reset),
        .core_soft_reset   (core_soft_reset),
        .bist_start        (bist_start),
        .au4_mode          (au4_mode),
        .channel_enable    (channel_enable),
        .line_config_write (line_config_write),
        .rx_los            (rx_los_sync),
        .rx_oof            (rx_oof_sync),
        .rx_lof            (rx_lof_sync),
        .rx_clock_active   (rx_clock_active),
        .add_clock_active  (add_clock_active),
        .rx_config_ack     (rx_config_ack),
        .tx_config_ack     (tx_config_ack),
        .channel_defect    (channel_defect),
        .bist_done         (bist_done),
        .bist_fail         (bist_fail),
        .bist_fail_mask    (bist_fail_mask),
        .event_done        (event_done),
        .event_overrun     (event_overrun),
        .event_abort       (event_abort),
        .abort_pc          (abort_pc),
        .abort_cause       (abort_cause),
        .frame_start       (sched_frame_start),
        .entry_skipped     (entry_skipped),
        .event_argument    (event_argument),
        .event_index       (event_index),
        .event_context     (event_context),
        .irq_n             (irq_n),
        .alarm_core        (alarm_core),
        .alarm_rx          (alarm_rx)
    );

    // ------------------------------------------------------------------------
    // Scheduler and processor
    // ------------------------------------------------------------------------
    sched #(
        .SCHED_ENTRIES (SCHED_ENTRIES)
    ) u_sched (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .table_rst_n    (core_base_rst_n),
        .test_mode      (test_mode),
        .frame_pulse    (rx_frame_pulse),
        .enable         (sched_enable),
        .hold           (sched_hold),
        .table_req      (table_req),
        .table_write    (table_write),
        .table_addr     (table_addr),
        .table_wdata    (table_wdata),
        .table_ack      (table_ack),
        .table_rdata    (table_rdata),
        .io_read        (io_table_read),
        .io_index       (io_table_index),
        .io_rdata       (io_table_rdata),
        .start          (event_start),
        .start_pc       (event_pc),
        .start_context  (event_context),
        .start_argument (event_argument),
        .start_index    (event_index),
        .stop           (event_stop),
        .event_window   (event_window),
        .frame_start    (sched_frame_start),
        .entry_skipped  (entry_skipped)
    );

    cpu u_cpu (
        .clk                (core_clk),
        .rst_n              (core_rst_n),
        .test_mode          (test_mode),
        .start              (event_start),
        .start_pc           (event_pc),
        .start_context      (event_context),
        .stop               (event_stop),
        .busy               (cpu_busy),
        .done               (event_done),
        .abort              (event_abort),
        .abort_pc           (abort_pc),
        .abort_cause        (abort_cause),
        .overrun            (event_overrun),
        .io_valid           (io_valid),
        .io_write           (io_write),
        .io_addr            (io_addr),
        .io_wdata           (io_wdata),
        .io_rdata           (io_rdata),
        .host_req           (host_req),
        .host_imem          (host_imem),
        .host_write         (host_write),
        .host_addr          (host_addr),
        .host_wdata         (host_wdata),
        .host_ack           (host_ack),
        .host_rdata         (host_rdata),
        .bist_active        (bist_active),
        .bist_clk           (bist_clk),
        .bist_imem0_en      (bist_en),
        .bist_imem0_men     (single_men),
        .bist_imem0_wen     (single_wen),
        .bist_imem0_ren     (single_ren),
        .bist_imem0_addr    (bist_addr),
        .bist_imem0_din     (bist_din),
        .bist_imem1_en      (bist_en),
        .bist_imem1_men     (single_men),
        .bist_imem1_wen     (single_wen),
        .bist_imem1_ren     (single_ren),
        .bist_imem1_addr    (bist_addr),
        .bist_imem1_din     (bist_din),
        .bist_dmem0_en      (bist_en),
        .bist_dmem0_men     (single_men),
        .bist_dmem0_wen     (single_wen),
        .bist_dmem0_ren     (single_ren),
        .bist_dmem0_addr    (bist_addr),
        .bist_dmem0_din     (bist_din),
        .bist_dmem1_en      (bist_en),
        .bist_dmem1_men     (single_men),
        .bist_dmem1_wen     (single_wen),
        .bist_dmem1_ren     (single_ren),
        .bist_dmem1_addr    (bist_addr),
        .bist_dmem1_din     (bist_din),
        .bist_rf0_a_en      (bist_en),
        .bist_rf0_a_men     (dual_a_men),
        .bist_rf0_a_wen     (dual_a_wen),
        .bist_rf0_a_ren     (dual_a_ren),
        .bist_rf0_a_addr    (bist_addr[7:0]),
        .bist_rf0_a_din     (bist_din),
        .bist_rf0_b_en      (bist_en),
        .bist_rf0_b_men     (dual_b_men),
        .bist_rf0_b_wen     (dual_b_wen),
        .bist_rf0_b_ren     (dual_b_ren),
        .bist_rf0_b_addr    (bist_addr[7:0]),
        .bist_rf0_b_din     (bist_din),
        .bist_rf1_a_en      (bist_en),
        .bist_rf1_a_men     (dual_a_men),
        .bist_rf1_a_wen     (dual_a_wen),
        .bist_rf1_a_ren     (dual_a_ren),
        .bist_rf1_a_addr    (bist_addr[7:0]),
        .bist_rf1_a_din     (bist_din),
        .bist_rf1_b_en      (bist_en),
        .bist_rf1_b_men     (dual_b_men),
        .bist_rf1_b_wen     (dual_b_wen),
        .bist_rf1_b_ren     (dual_b_ren),
        .bist_rf1_b_addr    (bist_addr[7:0]),
        .bist_rf1_b_din     (bist_din),
        .bist_capture_imem0 (capture_imem0),
        .bist_capture_imem1 (capture_imem1),
        .bist_capture_dmem0 (capture_dmem0),
        .bist_capture_dmem1 (capture_dmem1),
        .bist_capture_rf0   (capture_rf0),
        .bist_capture_rf1   (capture_rf1)
    );

    // The receive toggle flips after a frame is complete and the transmit
    // toggle names the half that the add path reads from its next frame on,
    // so the core reads and writes the other halves.
    assign rx_half = !rx_frame_level;
    assign tx_half = !tx_frame_level;

    io_fabric u_io_fabric (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .test_mode     (test_mode),
        .bist_active   (bist_active),
        .io_valid      (io_valid),
        .io_write      (io_write),
        .io_addr       (io_addr),
        .io_wdata      (io_wdata),
        .io_rdata      (io_rdata),
        .event_release (event_start),
        .rx_half       (rx_half),
        .tx_half       (tx_half),
        .rx_b_men      (ohb_rx_b_men),
        .rx_b_ren      (ohb_rx_b_ren),
        .rx_b_addr     (ohb_rx_b_addr),
        .rx_b_dout     (ohb_rx_b_dout),
        .rx_capture    (capture_ohb_rx),
        .store_valid   (store_valid),
        .store_addr    (store_addr),
        .store_data    (store_data),
        .reg_addr      (io_reg_addr),
        .reg_read      (io_reg_read),
        .reg_write     (io_reg_write),
        .reg_wdata     (io_reg_wdata),
        .reg_rdata     (io_reg_rdata),
        .table_read    (io_table_read),
        .table_index   (io_table_index),
        .table_data    (io_table_rdata)
    );

    ohb_tx_copy u_ohb_tx_copy (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .base_rst_n   (core_base_rst_n),
        .pulse_rst_n  (core_add_rst_n),
        .test_mode    (test_mode),
        .bist_active  (bist_active),
        .flip         (tx_frame_pulse),
        .write_half   (tx_half),
        .event_active (cpu_busy),
        .store_valid  (store_valid),
        .store_addr   (store_addr),
        .store_data   (store_data),
        .b_men        (ohb_tx_b_men),
        .b_wen        (ohb_tx_b_wen),
        .b_ren        (ohb_tx_b_ren),
        .b_addr       (ohb_tx_b_addr),
        .b_din        (ohb_tx_b_din),
        .b_dout       (ohb_tx_b_dout),
        .capture      (capture_ohb_tx)
    );

    // ------------------------------------------------------------------------
    // Test controller
    // ------------------------------------------------------------------------
    test_ctrl #(
        .PORTS (5)
    ) u_test_ctrl (
        .clk           (core_clk),
        .rst_n         (core_base_rst_n),
        .test_mode     (test_mode),
        .bist_mode     (bist_mode),
        .host_start    (bist_start),
        .core_idle     (!cpu_busy && !event_window),
        .port_enable   ({ohb_rx_a_men, ohb_rx_b_men, ohb_tx_a_men, ohb_tx_b_men, cpu_busy}),
        .sched_hold    (sched_hold),
        .line_hold     (line_hold),
        .bist_active   (bist_active),
        .bist_clk      (bist_clk),
        .bist_en       (bist_en),
        .bist_addr     (bist_addr),
        .bist_din      (bist_din),
        .single_men    (single_men),
        .single_wen    (single_wen),
        .single_ren    (single_ren),
        .dual_a_men    (dual_a_men),
        .dual_a_wen    (dual_a_wen),
        .dual_a_ren    (dual_a_ren),
        .dual_b_men    (dual_b_men),
        .dual_b_wen    (dual_b_wen),
        .dual_b_ren    (dual_b_ren),
        .capture       ({capture_ohb_tx, capture_ohb_rx, capture_rf1, capture_rf0,
                         capture_dmem1, capture_dmem0, capture_imem1, capture_imem0}),
        .ohb_tx_a_dout (ohb_tx_a_dout),
        .done          (bist_done),
        .fail          (bist_fail),
        .fail_mask     (bist_fail_mask)
    );

    // ------------------------------------------------------------------------
    // Receive path
    // ------------------------------------------------------------------------
    rx_framer u_rx_framer (
        .rx_clk           (rx_clk),
        .rst_n            (rx_rst_n),
        .test_mode        (test_mode),
        .rx_data          (rx_data),
        .rx_los           (rx_los),
        .line_data        (line_data),
        .line_row         (line_row),
        .line_column      (line_column),
        .line_valid       (line_valid),
        .line_frame_start (line_frame_start),
        .b1_errors        (b1_errors),
        .b2_errors        (b2_errors),
        .los              (rx_los_line),
        .oof              (rx_oof),
        .lof              (rx_lof)
    );

    rx_pointer u_rx_pointer (
        .rx_clk           (rx_clk),
        .rst_n            (rx_rst_n),
        .test_mode        (test_mode),
        .cfg_au4          (rx_cfg_au4),
        .cfg_enable       (rx_cfg_enable),
        .cfg_valid        (rx_cfg_valid),
        .cfg_load         (rx_cfg_load),
        .cfg_restart      (rx_cfg_restart),
        .line_data        (line_data),
        .line_row         (line_row),
        .line_column      (line_column),
        .line_valid       (line_valid),
        .line_frame_start (line_frame_start),
        .los              (rx_los_line),
        .oof              (rx_oof),
        .drop_data        (drop_data_line),
        .drop_spe         (drop_spe),
        .drop_j1          (drop_j1),
        .path_valid       (path_valid),
        .path_frame_start (path_frame_start),
        .path_toh         (path_toh),
        .path_toh_word    (path_toh_word),
        .path_toh_lane    (path_toh_lane),
        .path_poh         (path_poh),
        .path_channel     (path_channel),
        .path_poh_row     (path_poh_row),
        .path_b3_check    (path_b3_check),
        .path_b3_errors   (path_b3_errors),
        .status_channel   (status_channel),
        .status_pointer   (status_pointer),
        .lop              (rx_lop),
        .ais              (rx_ais)
    );

    rx_capture u_rx_capture (
        .rx_clk           (rx_clk),
        .rst_n            (rx_rst_n),
        .test_mode        (test_mode),
        .cfg_au4          (rx_cfg_au4),
        .cfg_enable       (rx_cfg_enable),
        .drop_data        (drop_data_line),
        .path_valid       (path_valid),
        .path_frame_start (path_frame_start),
        .path_toh         (path_toh),
        .path_toh_word    (path_toh_word),
        .path_toh_lane    (path_toh_lane),
        .path_poh         (path_poh),
        .path_channel     (path_channel),
        .path_poh_row     (path_poh_row),
        .path_b3_check    (path_b3_check),
        .path_b3_errors   (path_b3_errors),
        .b1_errors        (b1_errors),
        .b2_errors        (b2_errors),
        .status_channel   (status_channel),
        .status_pointer   (status_pointer),
        .a_men            (ohb_rx_a_men),
        .a_wen            (ohb_rx_a_wen),
        .a_ren            (ohb_rx_a_ren),
        .a_addr           (ohb_rx_a_addr),
        .a_din            (ohb_rx_a_din),
        .a_bm             (ohb_rx_a_bm),
        .frame_toggle     (rx_frame_toggle)
    );

    tohp_sram_2p ohb_rx (
        .a_clk       (rx_clk),
        .a_men       (ohb_rx_a_men),
        .a_wen       (ohb_rx_a_wen),
        .a_ren       (ohb_rx_a_ren),
        .a_addr      (ohb_rx_a_addr),
        .a_din       (ohb_rx_a_din),
        .a_bm        (ohb_rx_a_bm),
        .a_dout      (ohb_rx_unused_dout),
        .b_clk       (core_clk),
        .b_men       (ohb_rx_b_men),
        .b_wen       (1'b0),
        .b_ren       (ohb_rx_b_ren),
        .b_addr      (ohb_rx_b_addr),
        .b_din       (32'd0),
        .b_bm        (32'd0),
        .b_dout      (ohb_rx_b_dout),
        .bist_clk    (bist_clk),
        .a_bist_en   (bist_en),
        .a_bist_men  (dual_a_men),
        .a_bist_wen  (dual_a_wen),
        .a_bist_ren  (dual_a_ren),
        .a_bist_addr (bist_addr[7:0]),
        .a_bist_din  (bist_din),
        .b_bist_en   (bist_en),
        .b_bist_men  (dual_b_men),
        .b_bist_wen  (dual_b_wen),
        .b_bist_ren  (dual_b_ren),
        .b_bist_addr (bist_addr[7:0]),
        .b_bist_din  (bist_din)
    );

    // ------------------------------------------------------------------------
    // Transmit path
    // ------------------------------------------------------------------------
    tx_add u_tx_add (
        .clk           (tx_gated_clk),
        .rst_n         (add_rst_n),
        .test_mode     (test_mode),
        .add_data      (add_data),
        .add_spe       (add_spe),
        .add_j1        (add_j1),
        .cfg_valid     (tx_cfg_valid),
        .cfg_au4       (tx_cfg_au4),
        .cfg_enable    (tx_cfg_enable),
        .framed        (add_framed),
        .index         (add_index),
        .ahead_spe     (ahead_spe),
        .ahead_h3      (ahead_h3),
        .ahead_stuff   (ahead_stuff),
        .j1_offset     (j1_offset),
        .j1_seen       (j1_seen),
        .slot          (add_slot),
        .delayed_data  (delayed_data),
        .delayed_j1    (delayed_j1),
        .delayed_row   (delayed_row),
        .delayed_group (delayed_group)
    );

    tx_pointer u_tx_pointer (
        .clk           (tx_gated_clk),
        .rst_n         (add_rst_n),
        .test_mode     (test_mode),
        .cfg_au4       (tx_cfg_au4),
        .cfg_enable    (tx_cfg_enable),
        .index         (add_index),
        .slot          (add_slot),
        .ahead_spe     (ahead_spe),
        .ahead_h3      (ahead_h3),
        .ahead_stuff   (ahead_stuff),
        .j1_offset     (j1_offset),
        .j1_seen       (j1_seen),
        .framed        (add_framed),
        .delayed_data  (delayed_data),
        .delayed_j1    (delayed_j1),
        .delayed_row   (delayed_row),
        .delayed_group (delayed_group),
        .stream_data   (stream_data),
        .stream_framed (stream_framed),
        .stream_row    (stream_row),
        .stream_group  (stream_group),
        .stream_index  (stream_index)
    );

    tx_framer u_tx_framer (
        .clk           (tx_gated_clk),
        .rst_n         (add_rst_n),
        .test_mode     (test_mode),
        .cfg_valid     (tx_cfg_valid),
        .cfg_enable    (tx_cfg_enable),
        .stream_data   (stream_data),
        .stream_framed (stream_framed),
        .stream_row    (stream_row),
        .stream_group  (stream_group),
        .stream_index  (stream_index),
        .slot          (add_slot),
        .a_men         (ohb_tx_a_men),
        .a_ren         (ohb_tx_a_ren),
        .a_wen         (ohb_tx_a_wen),
        .a_addr        (ohb_tx_a_addr),
        .a_bm          (ohb_tx_a_bm),
        .a_dout        (ohb_tx_a_dout),
        .tx_data       (tx_data),
        .tx_toggle     (tx_toggle)
    );

    tohp_sram_2p ohb_tx (
        .a_clk       (tx_gated_clk),
        .a_men       (ohb_tx_a_men),
        .a_wen       (ohb_tx_a_wen),
        .a_ren       (ohb_tx_a_ren),
        .a_addr      (ohb_tx_a_addr),
        .a_din       (32'd0),
        .a_bm        (ohb_tx_a_bm),
        .a_dout      (ohb_tx_a_dout),
        .b_clk       (core_clk),
        .b_men       (ohb_tx_b_men),
        .b_wen       (ohb_tx_b_wen),
        .b_ren       (ohb_tx_b_ren),
        .b_addr      (ohb_tx_b_addr),
        .b_din       (ohb_tx_b_din),
        .b_bm        (32'hFFFF_FFFF),
        .b_dout      (ohb_tx_b_dout),
        .bist_clk    (bist_clk),
        .a_bist_en   (bist_en),
        .a_bist_men  (dual_a_men),
        .a_bist_wen  (dual_a_wen),
        .a_bist_ren  (dual_a_ren),
        .a_bist_addr (bist_addr[7:0]),
        .a_bist_din  (bist_din),
        .b_bist_en   (bist_en),
        .b_bist_men  (dual_b_men),
        .b_bist_wen  (dual_b_wen),
        .b_bist_ren  (dual_b_ren),
        .b_bist_addr (bist_addr[7:0]),
        .b_bist_din  (bist_din)
    );

    // ------------------------------------------------------------------------
    // Crossings
    // ------------------------------------------------------------------------
    config_sync u_rx_config (
        .test_mode        (test_mode),
        .core_clk         (core_clk),
        .core_rst_n       (core_rx_rst_n),
        .core_au4         (au4_mode),
        .core_enable      (channel_enable),
        .core_update      (line_config_write),
        .acknowledged     (rx_config_ack),
        .line_clk         (rx_clk),
        .line_rst_n       (rx_rst_n),
        .line_cross_rst_n (rx_core_rst_n),
        .cfg_au4          (rx_cfg_au4),
        .cfg_enable       (rx_cfg_enable),
        .cfg_valid        (rx_cfg_valid),
        .cfg_load         (rx_cfg_load),
        .cfg_restart      (rx_cfg_restart)
    );

    config_sync u_tx_config (
        .test_mode        (test_mode),
        .core_clk         (core_clk),
        .core_rst_n       (core_add_rst_n),
        .core_au4         (au4_mode),
        .core_enable      (channel_enable),
        .core_update      (line_config_write),
        .acknowledged     (tx_config_ack),
        .line_clk         (add_clk),
        .line_rst_n       (add_rst_n),
        .line_cross_rst_n (add_core_rst_n),
        .cfg_au4          (tx_cfg_au4),
        .cfg_enable       (tx_cfg_enable),
        .cfg_valid        (tx_cfg_valid),
        .cfg_load         (),
        .cfg_restart      ()
    );

    // The receive level and arming follow rx_frame_toggle through a core,
    // receive or BIST reset, so the first event after a core reset reads the
    // last complete half, and the first flip after such a reset aligns the
    // scheduler. Only the pad reset clears them.
    frame_sync u_rx_frame_sync (
        .clk         (core_clk),
        .rst_n       (core_rx_rst_n),
        .level_rst_n (core_base_rst_n),
        .toggle      (rx_frame_toggle),
        .level       (rx_frame_level),
        .pulse       (rx_frame_pulse)
    );

    // A transmit reset clears tx_toggle and holds the pulse in reset until
    // the level has followed it, so every edge seen after a reset is a real
    // flip. The level follows flips inside a core reset without a pulse,
    // and ohb_tx_copy takes them up as the core leaves reset.
    frame_sync #(
        .FIRST_EDGE_ARMS (1'b0)
    ) u_tx_frame_sync (
        .clk         (core_clk),
        .rst_n       (core_add_rst_n),
        .level_rst_n (core_base_rst_n),
        .toggle      (tx_toggle),
        .level       (tx_frame_level),
        .pulse       (tx_frame_pulse)
    );

    // defect levels, one synchronizer per bit
    tohp_sync #(
        .WIDTH (27)
    ) u_defect_sync (
        .clk      (core_clk),
        .rst_n    (core_base_rst_n),
        .data_in  ({rx_los, rx_oof, rx_lof, rx_lop, rx_ais}),
        .data_out ({rx_los_sync, rx_oof_sync, rx_lof_sync, rx_lop_sync, rx_ais_sync})
    );

    assign channel_defect = rx_lop_sync | rx_ais_sync;

    clock_monitor u_rx_clock_monitor (
        .line_clk   (rx_clk),
        .line_rst_n (rx_monitor_rst_n),
        .core_clk   (core_clk),
        .core_rst_n (core_base_rst_n),
        .active     (rx_clock_active)
    );

    clock_monitor u_add_clock_monitor (
        .line_clk   (add_clk),
        .line_rst_n (add_monitor_rst_n),
        .core_clk   (core_clk),
        .core_rst_n (core_base_rst_n),
        .active     (add_clock_active)
    );

    // ------------------------------------------------------------------------
    // Scan outputs on the drop bus
    // ------------------------------------------------------------------------
    // The tap inputs are tied low here and joined to the chain ends by the
    // flow after scan insertion.
    logic [7:0] scan_out;

    tohp_scan_tap u_scan_out_0 (.chain_end (1'b0), .scan_out (scan_out[0]));
    tohp_scan_tap u_scan_out_1 (.chain_end (1'b0), .scan_out (scan_out[1]));
    tohp_scan_tap u_scan_out_2 (.chain_end (1'b0), .scan_out (scan_out[2]));
    tohp_scan_tap u_scan_out_3 (.chain_end (1'b0), .scan_out (scan_out[3]));
    tohp_scan_tap u_scan_out_4 (.chain_end (1'b0), .scan_out (scan_out[4]));
    tohp_scan_tap u_scan_out_5 (.chain_end (1'b0), .scan_out (scan_out[5]));
    tohp_scan_tap u_scan_out_6 (.chain_end (1'b0), .scan_out (scan_out[6]));
    tohp_scan_tap u_scan_out_7 (.chain_end (1'b0), .scan_out (scan_out[7]));

    assign drop_data = test_mode ? scan_out : drop_data_line;

endmodule
