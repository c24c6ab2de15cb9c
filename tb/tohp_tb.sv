// ----------------------------------------------------------------------------
// tohp_tb.sv : self-checking testbench of the tohp chip
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tohp_tb;

    import tohp_tb_pkg::*;

    // ------------------------------------------------------------------------
    // Timing
    // ------------------------------------------------------------------------
    localparam int LINE_PERIOD_PS = 12860;
    localparam int RESET_CYCLES   = 40;
    localparam int SETTLE_CYCLES  = 8;
    localparam int ERROR_LIMIT    = 20;
    localparam int TAIL_CYCLES    = 1000;

    // ------------------------------------------------------------------------
    // Chip pins
    // ------------------------------------------------------------------------
    logic       rx_clk;
    logic [7:0] rx_data;
    logic       rx_los;
    logic       tx_clk;
    logic [7:0] tx_data;
    logic       drop_clk;
    logic [7:0] drop_data;
    logic       drop_spe;
    logic       drop_j1;
    logic       add_clk;
    logic [7:0] add_data;
    logic       add_spe;
    logic       add_j1;
    logic       core_clk;
    logic       rst_n;
    logic       spi_sclk;
    logic       spi_cs_n;
    logic       spi_mosi;
    logic       spi_miso;
    logic       irq_n;
    logic       alarm_rx;
    logic       alarm_core;
    logic       test_mode;
    logic       scan_en;
    logic       bist_mode;
    logic       bist_done;
    logic       bist_fail;

    tohp dut (
        .rx_clk     (rx_clk),
        .rx_data    (rx_data),
        .rx_los     (rx_los),
        .tx_clk     (tx_clk),
        .tx_data    (tx_data),
        .drop_clk   (drop_clk),
        .drop_data  (drop_data),
        .drop_spe   (drop_spe),
        .drop_j1    (drop_j1),
        .add_clk    (add_clk),
        .add_data   (add_data),
        .add_spe    (add_spe),
        .add_j1     (add_j1),
        .core_clk   (core_clk),
        .rst_n      (rst_n),
        .spi_sclk   (spi_sclk),
        .spi_cs_n   (spi_cs_n),
        .spi_mosi   (spi_mosi),
        .spi_miso   (spi_miso),
        .irq_n      (irq_n),
        .alarm_rx   (alarm_rx),
        .alarm_core (alarm_core),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .bist_mode  (bist_mode),
        .bist_done  (bist_done),
        .bist_fail  (bist_fail)
    );

    // ------------------------------------------------------------------------
    // Run settings
    // ------------------------------------------------------------------------
    real period_ns;
    int  core_period_ps;
    int  line_period_ps;
    int  watchdog_us;
    int  four_state_us;
    int  bist_pin;

    initial begin
        $timeformat(-9, 1, " ns", 0);
        period_ns      = 8.333;
        line_period_ps = LINE_PERIOD_PS;
        watchdog_us    = 0;
        four_state_us  = 0;
        bist_pin       = 0;
        void'($value$plusargs("period_ns=%f", period_ns));
        void'($value$plusargs("watchdog_us=%d", watchdog_us));
        void'($value$plusargs("four_state_us=%d", four_state_us));
        void'($value$plusargs("bist_mode=%d", bist_pin));
        core_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    end

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    int rx_ppm;
    int add_ppm;
    int rx_stop_requests;
    int rx_stop_periods;
    int add_stop_requests;
    int add_stop_periods;

    tohp_tb_clock u_core_clock (
        .period_ps     (core_period_ps),
        .ppm           (0),
        .stop_requests (0),
        .stop_periods  (0),
        .clk           (core_clk)
    );

    tohp_tb_clock u_rx_clock (
        .period_ps     (line_period_ps),
        .ppm           (rx_ppm),
        .stop_requests (rx_stop_requests),
        .stop_periods  (rx_stop_periods),
        .clk           (rx_clk)
    );

    tohp_tb_clock u_add_clock (
        .period_ps     (line_period_ps),
        .ppm           (add_ppm),
        .stop_requests (add_stop_requests),
        .stop_periods  (add_stop_periods),
        .clk           (add_clk)
    );

    // ------------------------------------------------------------------------
    // Reset and mode pins
    // ------------------------------------------------------------------------
    logic power_on_reset;
    logic pad_reset;
    logic settled;

    assign rst_n = !(power_on_reset || pad_reset);

    // Mode pins change only while rst_n is low.
    initial begin
        power_on_reset = 1'b1;
        settled        = 1'b0;
        test_mode      = 1'b0;
        scan_en        = 1'b0;
        bist_mode      = 1'b0;
        #1;
        bist_mode = (bist_pin != 0);

        repeat (RESET_CYCLES) @(negedge core_clk);
        power_on_reset = 1'b0;

        repeat (SETTLE_CYCLES) @(negedge core_clk);
        settled = 1'b1;
    end

    // ------------------------------------------------------------------------
    // Receive line and add bus
    // ------------------------------------------------------------------------
    logic lines_start;
    logic rx_los_level;
    int   rx_index;
    int   rx_length;
    logic rx_done;
    int   rx_errors;
    int   add_index;
    int   add_length;
    logic add_done;
    int   add_errors;

    tohp_tb_line_player #(
        .FILE_NAME ("rx_line.hex")
    ) u_rx_player (
        .clk    (rx_clk),
        .start  (lines_start),
        .data   (rx_data),
        .spe    (),
        .j1     (),
        .index  (rx_index),
        .length (rx_length),
        .done   (rx_done),
        .errors (rx_errors)
    );

    tohp_tb_line_player #(
        .FILE_NAME ("add_bus.hex")
    ) u_add_player (
        .clk    (add_clk),
        .start  (lines_start),
        .data   (add_data),
        .spe    (add_spe),
        .j1     (add_j1),
        .index  (add_index),
        .length (add_length),
        .done   (add_done),
        .errors (add_errors)
    );

    // rx_los follows the script from the next receive entry
    initial begin
        rx_los = 1'b0;
        forever begin
            @(negedge rx_clk);
            rx_los = rx_los_level;
        end
    end

    // ------------------------------------------------------------------------
    // Transmit line off
    // ------------------------------------------------------------------------
    // tx_clk stopped low behind two zero bytes
    localparam int TX_QUIET_CYCLES = 16;

    logic [15:0] tx_last_bytes;
    int          tx_quiet_cycles;
    logic        tx_off;

    initial begin
        tx_last_bytes = 16'hFFFF;
        forever begin
            @(negedge tx_clk);
            tx_last_bytes = {tx_last_bytes[7:0], tx_data};
        end
    end

    initial begin
        tx_quiet_cycles = 0;
        forever begin
            @(posedge core_clk);
            tx_quiet_cycles = tx_clk ? 0 : tx_quiet_cycles + 1;
        end
    end

    assign tx_off = (tx_quiet_cycles >= TX_QUIET_CYCLES) && (tx_last_bytes == 16'h0000);

    // ------------------------------------------------------------------------
    // Host
    // ------------------------------------------------------------------------
    logic        spi_done;
    int          spi_errors;
    logic [31:0] event_count;
    logic [31:0] overrun_count;
    int          planned_cycles;
    int          planned_stops;

    tohp_tb_spi_host u_host (
        .core_clk          (core_clk),
        .enable            (settled),
        .lines_done        (rx_done && add_done),
        .rx_index          (rx_index),
        .add_index         (add_index),
        .pins              ({tx_off, irq_n, alarm_rx, alarm_core, bist_done, bist_fail}),
        .spi_sclk          (spi_sclk),
        .spi_cs_n          (spi_cs_n),
        .spi_mosi          (spi_mosi),
        .spi_miso          (spi_miso),
        .pad_reset         (pad_reset),
        .lines_start       (lines_start),
        .rx_stop_requests  (rx_stop_requests),
        .rx_stop_periods   (rx_stop_periods),
        .add_stop_requests (add_stop_requests),
        .add_stop_periods  (add_stop_periods),
        .rx_los_level      (rx_los_level),
        .rx_ppm            (rx_ppm),
        .add_ppm           (add_ppm),
        .done              (spi_done),
        .errors            (spi_errors),
        .event_count       (event_count),
        .overrun_count     (overrun_count),
        .planned_cycles    (planned_cycles),
        .planned_stops     (planned_stops)
    );

    // ------------------------------------------------------------------------
    // Line checkers
    // ------------------------------------------------------------------------
    int   drop_length;
    int   drop_compared;
    int   drop_reached;
    int   drop_gaps;
    int   drop_errors;
    logic drop_aligned;
    logic drop_done;
    int   tx_length;
    int   tx_compared;
    int   tx_reached;
    int   tx_gaps;
    int   tx_errors;
    logic tx_done;

    tohp_tb_drop_checker u_drop_checker (
        .rx_clk    (rx_clk),
        .drop_clk  (drop_clk),
        .drop_data (drop_data),
        .drop_spe  (drop_spe),
        .drop_j1   (drop_j1),
        .enable    (settled),
        .length    (drop_length),
        .compared  (drop_compared),
        .reached   (drop_reached),
        .gaps      (drop_gaps),
        .errors    (drop_errors),
        .aligned   (drop_aligned),
        .done      (drop_done)
    );

    tohp_tb_tx_checker u_tx_checker (
        .add_clk   (add_clk),
        .tx_clk    (tx_clk),
        .tx_data   (tx_data),
        .enable    (settled),
        .add_index (add_index),
        .length    (tx_length),
        .compared  (tx_compared),
        .reached   (tx_reached),
        .gaps      (tx_gaps),
        .errors    (tx_errors),
        .done      (tx_done)
    );

    // ------------------------------------------------------------------------
    // Drop bus latency
    // ------------------------------------------------------------------------
    int rx_sampled;
    int j0_entry;

    function automatic logic framing_before(input int at_entry);
        logic found;
        found = 1'b1;
        for (int i = 1; i <= 2 * FRAMING; i++)
            found = found && u_rx_player.u_file.entry[at_entry - i][7:0] == ((i <= FRAMING) ? A2 : A1);
        return found;
    endfunction

    // The first C1 marker belongs to the last J0 byte sampled before it,
    // which follows the last A1 A2 pattern of the receive entries.
    initial begin
        #1;
        wait (drop_aligned);
        #1;
        rx_sampled = rx_index - 2;
        j0_entry   = -1;
        for (int i = 2 * FRAMING; i <= rx_sampled && i < rx_length; i++)
            if (framing_before(i))
                j0_entry = i;
        if (j0_entry >= 0)
            $display("drop latency %0d rx_clk cycles after J0 entry %0d", rx_sampled - j0_entry, j0_entry);
    end

    // ------------------------------------------------------------------------
    // Control outputs
    // ------------------------------------------------------------------------
    logic [7:0] control_outputs;
    int         control_errors;
    int         idle_cycles;
    logic       miso_idle;

    tohp_tb_report #(
        .NAME        ("control outputs"),
        .PRINT_LIMIT (5)
    ) u_report (
        .errors (control_errors)
    );

    // While selected and for a few cycles after, spi_miso shifts read data,
    // which may come from a memory word never written, so it counts as a
    // control output only once the port is idle.
    assign control_outputs = {irq_n, alarm_rx, alarm_core, bist_done, bist_fail, miso_idle & spi_miso, drop_spe, drop_j1};

    // The unknown check only bites in a four-state simulator.
    initial begin
        idle_cycles = 0;
        miso_idle   = 1'b0;
        #1;
        wait (settled);
        forever begin
            @(posedge core_clk);
            if (rst_n && (^control_outputs) === 1'bx)
                u_report.fail($sformatf("irq_n alarm_rx alarm_core bist_done bist_fail spi_miso drop_spe drop_j1 = %b after reset",
                                        control_outputs));

            idle_cycles = spi_cs_n ? idle_cycles + 1 : 0;
            miso_idle   = idle_cycles > 8;
            if (miso_idle && spi_miso !== 1'b0)
                u_report.fail("spi_miso high while spi_cs_n is high");
        end
    end

    // ------------------------------------------------------------------------
    // Figures and verdict
    // ------------------------------------------------------------------------
    int  total_errors;
    int  missing;
    int  tail_cycles;
    real stream_ns;
    real script_ns;
    real watchdog_ns;

    assign total_errors = spi_errors + rx_errors + add_errors + drop_errors + tx_errors + control_errors;

    task automatic finish_run(input string reason);
        missing = (drop_length - drop_reached) + (tx_length - tx_reached);

        $display("FIGURE line_bytes %0d", drop_compared + tx_compared);
        $display("FIGURE line_gaps %0d", drop_gaps + tx_gaps + missing);
        $display("FIGURE events %0d", event_count);
        $display("FIGURE slot_overruns %0d", overrun_count);

        if (reason == "" && total_errors == 0)
            $display("BENCH PASS");
        else if (reason == "")
            $display("BENCH FAIL with %0d errors", total_errors);
        else
            $display("BENCH FAIL with %0d errors, %s", total_errors, reason);
        $finish;
    endtask

    // The expected streams end with the line streams, which the script
    // outlasts by its final reads, so a checker still waiting then has lost
    // its stream.
    initial begin
        #1;
        wait (settled);
        while (!spi_done && total_errors < ERROR_LIMIT)
            @(negedge core_clk);
        tail_cycles = 0;
        while (!(drop_done && tx_done) && tail_cycles < TAIL_CYCLES && total_errors < ERROR_LIMIT) begin
            @(negedge core_clk);
            tail_cycles = tail_cycles + 1;
        end

        if (total_errors >= ERROR_LIMIT)
            finish_run("stopped at the error limit");
        else if (!(drop_done && tx_done))
            finish_run($sformatf("line streams ended at drop entry %0d of %0d and tx entry %0d of %0d",
                                 drop_reached, drop_length, tx_reached, tx_length));
        else
            finish_run("");
    end

    // watchdog
    initial begin
        #1;
        // The product is taken in real, because a long stream overflows an int in ps.
        stream_ns   = real'(rx_length > add_length ? rx_length : add_length) * LINE_PERIOD_PS / 1000.0
                    + real'(planned_stops) * LINE_PERIOD_PS / 1000.0;
        script_ns   = planned_cycles * period_ns;
        watchdog_ns = 2.0 * (stream_ns > script_ns ? stream_ns : script_ns) + 2.0e6;
        if (watchdog_us > 0)
            watchdog_ns = watchdog_us * 1000.0;
        #(watchdog_ns);
        finish_run($sformatf("watchdog at %0t: script step %0d, drop entry %0d of %0d, tx entry %0d of %0d",
                             $time, u_host.step, drop_reached, drop_length, tx_reached, tx_length));
    end

    // A short run for a four-state simulator judges only what it has seen.
    initial begin
        #1;
        if (four_state_us > 0) begin
            #(four_state_us * 1000.0);
            $display("four-state run ends at %0t", $time);
            finish_run("");
        end
    end

endmodule
