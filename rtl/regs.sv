// ----------------------------------------------------------------------------
// regs.sv : host registers, alarms and processor window
// ----------------------------------------------------------------------------
module regs (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    // host port
    input  logic [7:0]  host_addr,
    input  logic        host_read,
    input  logic        host_write,
    input  logic [31:0] host_wdata,
    output logic [31:0] host_rdata,

    // processor window
    input  logic [2:0]  io_addr,
    input  logic        io_read,
    input  logic        io_write,
    input  logic [31:0] io_wdata,
    output logic [31:0] io_rdata,

    // control
    output logic        sched_enable,
    output logic        rx_soft_reset,
    output logic        tx_soft_reset,
    output logic        core_soft_reset,
    output logic        bist_start,
    output logic [3:0]  au4_mode,
    output logic [11:0] channel_enable,
    output logic        line_config_write,

    // line status, synchronized
    input  logic        rx_los,
    input  logic        rx_oof,
    input  logic        rx_lof,
    input  logic        rx_clock_active,
    input  logic        add_clock_active,
    input  logic        rx_config_ack,
    input  logic        tx_config_ack,
    input  logic [11:0] channel_defect,

    // BIST
    input  logic        bist_done,
    input  logic        bist_fail,
    input  logic [7:0]  bist_fail_mask,

    // events
    input  logic        event_done,
    input  logic        event_overrun,
    input  logic        event_abort,
    input  logic [9:0]  abort_pc,
    input  logic [2:0]  abort_cause,
    input  logic        frame_start,
    input  logic        entry_skipped,
    input  logic [7:0]  event_argument,
    input  logic [6:0]  event_index,
    input  logic [2:0]  event_context,

    // pins
    output logic        irq_n,
    output logic        alarm_core,
    output logic        alarm_rx
);

    // ------------------------------------------------------------------------
    // Address map
    // ------------------------------------------------------------------------
    localparam logic [7:0]  ADDR_ID            = 8'h00;
    localparam logic [7:0]  ADDR_CONTROL       = 8'h01;
    localparam logic [7:0]  ADDR_LINE_CONFIG   = 8'h02;
    localparam logic [7:0]  ADDR_STATUS        = 8'h03;
    localparam logic [7:0]  ADDR_ALARM         = 8'h04;
    localparam logic [7:0]  ADDR_ALARM_MASK    = 8'h05;
    localparam logic [7:0]  ADDR_EVENT_COUNT   = 8'h06;
    localparam logic [7:0]  ADDR_OVERRUN_COUNT = 8'h07;
    localparam logic [7:0]  ADDR_SKIP_COUNT    = 8'h08;
    localparam logic [7:0]  ADDR_FRAME_COUNT   = 8'h09;
    localparam logic [7:0]  ADDR_ABORT_INFO    = 8'h0A;
    localparam logic [7:0]  ADDR_MAILBOX_IN    = 8'h0B;
    localparam logic [7:0]  ADDR_MAILBOX_OUT   = 8'h0C;
    localparam logic [7:0]  ADDR_BIST_STATUS   = 8'h0D;

    localparam logic [2:0]  IO_EVENT_ARG       = 3'd0;
    localparam logic [2:0]  IO_LINE_STATUS     = 3'd1;
    localparam logic [2:0]  IO_CPU_ALARM       = 3'd2;
    localparam logic [2:0]  IO_MAILBOX_OUT     = 3'd3;
    localparam logic [2:0]  IO_MAILBOX_IN      = 3'd4;
    localparam logic [2:0]  IO_FRAME_COUNT     = 3'd5;

    localparam logic [31:0] ID_VALUE           = 32'h544F_4850;

    logic host_control;
    logic host_line_config;
    logic host_alarm;
    logic host_alarm_mask;
    logic host_mailbox_in;
    logic io_cpu_alarm;
    logic io_mailbox_out;

    assign host_control     = host_write && host_addr == ADDR_CONTROL;
    assign host_line_config = host_write && host_addr == ADDR_LINE_CONFIG;
    assign host_alarm       = host_write && host_addr == ADDR_ALARM;
    assign host_alarm_mask  = host_write && host_addr == ADDR_ALARM_MASK;
    assign host_mailbox_in  = host_write && host_addr == ADDR_MAILBOX_IN;
    assign io_cpu_alarm     = io_write && io_addr == IO_CPU_ALARM;
    assign io_mailbox_out   = io_write && io_addr == IO_MAILBOX_OUT;

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------
    logic [15:0] line_config;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sched_enable      <= 1'b0;
            rx_soft_reset     <= 1'b0;
            tx_soft_reset     <= 1'b0;
            core_soft_reset   <= 1'b0;
            bist_start        <= 1'b0;
            line_config_write <= 1'b0;
        end else begin
            bist_start        <= host_control && host_wdata[4];
            line_config_write <= host_line_config;

            if (host_control) begin
                sched_enable    <= host_wdata[0];
                rx_soft_reset   <= host_wdata[1];
                tx_soft_reset   <= host_wdata[2];
                core_soft_reset <= host_wdata[3];
            end
        end
    end

    regs_bank #(
        .WIDTH (16)
    ) u_line_config (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .enable    (host_line_config),
        .data_in   ({host_wdata[27:16], host_wdata[3:0]}),
        .data_out  (line_config)
    );

    assign channel_enable = line_config[15:4];
    assign au4_mode       = line_config[3:0];

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------
    logic [31:0] status;

    // a stopped receive clock reads as out of frame
    assign status = {4'd0,
                     channel_defect,
                     7'd0,
                     tx_config_ack,
                     rx_config_ack,
                     bist_fail,
                     bist_done,
                     add_clock_active,
                     rx_clock_active,
                     rx_lof,
                     rx_oof || !rx_clock_active,
                     rx_los};

    // ------------------------------------------------------------------------
    // Alarms
    // ------------------------------------------------------------------------
    // ALARM keeps bits 31:16 and 5:0 only, packed as {31:16, 5:0}.
    logic [21:0] alarm;
    logic [21:0] alarm_set;
    logic [21:0] alarm_clear;
    logic [21:0] alarm_mask;
    logic        lof_last;
    logic        rx_active_last;
    logic        add_active_last;

    // LOF history starts at 1, so a receiver that leaves reset in LOF
    // raises no alarm.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lof_last        <= 1'b1;
            rx_active_last  <= 1'b0;
            add_active_last <= 1'b0;
        end else begin
            lof_last        <= rx_lof;
            rx_active_last  <= rx_clock_active;
            add_active_last <= add_clock_active;
        end
    end

    assign alarm_set = {io_cpu_alarm ? io_wdata[15:0] : 16'd0,
                        entry_skipped,
                        add_active_last && !add_clock_active,
                        rx_active_last && !rx_clock_active,
                        rx_lof && !lof_last,
                        event_abort,
                        event_overrun};

    assign alarm_clear = host_alarm ? {host_wdata[31:16], host_wdata[5:0]} : 22'd0;

    // a set in the same cycle as its clear wins
    regs_bank #(
        .WIDTH (22)
    ) u_alarm (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .enable    (host_alarm || |alarm_set),
        .data_in   ((alarm & ~alarm_clear) | alarm_set),
        .data_out  (alarm)
    );

    regs_bank #(
        .WIDTH (22)
    ) u_alarm_mask (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .enable    (host_alarm_mask),
        .data_in   ({host_wdata[31:16], host_wdata[5:0]}),
        .data_out  (alarm_mask)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_n      <= 1'b1;
            alarm_core <= 1'b0;
            alarm_rx   <= 1'b0;
        end else begin
            irq_n      <= !(|(alarm & alarm_mask));
            alarm_core <= alarm[0] || alarm[1];
            alarm_rx   <= rx_los || rx_lof || !rx_clock_active;
        end
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------
    localparam int COUNT_EVENT   = 0;
    localparam int COUNT_OVERRUN = 1;
    localparam int COUNT_SKIP    = 2;
    localparam int COUNT_FRAME   = 3;

    logic [3:0]  count_enable;
    logic [31:0] count [4];

    assign count_enable[COUNT_EVENT]   = event_done;
    assign count_enable[COUNT_OVERRUN] = event_overrun;
    assign count_enable[COUNT_SKIP]    = entry_skipped;
    assign count_enable[COUNT_FRAME]   = frame_start;

    // free running, wrapping at 2^32
    for (genvar i = 0; i < 4; i++) begin : g_count
        regs_bank #(
            .WIDTH (32)
        ) u_count (
            .clk       (clk),
            .rst_n     (rst_n),
            .test_mode (test_mode),
            .enable    (count_enable[i]),
            .data_in   (count[i] + 1'b1),
            .data_out  (count[i])
        );
    end

    // ------------------------------------------------------------------------
    // Abort and mailboxes
    // ------------------------------------------------------------------------
    logic [12:0] abort_info;
    logic [31:0] mailbox_in;
    logic [31:0] mailbox_out;

    regs_bank #(
        .WIDTH (13)
    ) u_abort_info (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .enable    (event_abort),
        .data_in   ({abort_cause, abort_pc}),
        .data_out  (abort_info)
    );

    regs_bank #(
        .WIDTH (32)
    ) u_mailbox_in (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .enable    (host_mailbox_in),
        .data_in   (host_wdata),
        .data_out  (mailbox_in)
    );

    regs_bank #(
        .WIDTH (32)
    ) u_mailbox_out (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .enable    (io_mailbox_out),
        .data_in   (io_wdata),
        .data_out  (mailbox_out)
    );

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------
    logic [31:0] host_value;
    logic [31:0] io_value;

    always_comb begin
        case (host_addr)
            ADDR_ID:            host_value = ID_VALUE;
            ADDR_CONTROL:       host_value = {28'd0, core_soft_reset, tx_soft_reset, rx_soft_reset, sched_enable};
            ADDR_LINE_CONFIG:   host_value = {4'd0, channel_enable, 12'd0, au4_mode};
            ADDR_STATUS:        host_value = status;
            ADDR_ALARM:         host_value = {alarm[21:6], 10'd0, alarm[5:0]};
            ADDR_ALARM_MASK:    host_value = {alarm_mask[21:6], 10'd0, alarm_mask[5:0]};
            ADDR_EVENT_COUNT:   host_value = count[COUNT_EVENT];
            ADDR_OVERRUN_COUNT: host_value = count[COUNT_OVERRUN];
            ADDR_SKIP_COUNT:    host_value = count[COUNT_SKIP];
            ADDR_FRAME_COUNT:   host_value = count[COUNT_FRAME];
            ADDR_ABORT_INFO:    host_value = {19'd0, abort_info};
            ADDR_MAILBOX_IN:    host_value = mailbox_in;
            ADDR_MAILBOX_OUT:   host_value = mailbox_out;
            ADDR_BIST_STATUS:   host_value = {16'd0, bist_fail_mask, 6'd0, bist_fail, bist_done};
            default:            host_value = '0;
        endcase
    end

    always_comb begin
        case (io_addr)
            IO_EVENT_ARG:       io_value = {14'd0, event_context, event_index, event_argument};
            IO_LINE_STATUS:     io_value = status;
            IO_MAILBOX_OUT:     io_value = mailbox_out;
            IO_MAILBOX_IN:      io_value = mailbox_in;
            IO_FRAME_COUNT:     io_value = count[COUNT_FRAME];
            default:            io_value = '0;
        endcase
    end

    // Each side takes its read data only in the cycle its address is
    // presented for a read, the one cycle before it is used.
    regs_bank #(
        .WIDTH (32)
    ) u_host_rdata (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .enable    (host_read),
        .data_in   (host_value),
        .data_out  (host_rdata)
    );

    regs_bank #(
        .WIDTH (32)
    ) u_io_rdata (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .enable    (io_read),
        .data_in   (io_value),
        .data_out  (io_rdata)
    );

endmodule
