// ----------------------------------------------------------------------------
// bist_netlist_tb.sv : memory BIST from the mode pin on the netlist
// ----------------------------------------------------------------------------
`timescale 1ns/1ps
module bist_netlist_tb;

    localparam int    CORE_PERIOD_PS = 8333;
    localparam int    LINE_PERIOD_PS = 12860;
    localparam int    RESET_CYCLES   = 40;
    localparam int    SWEEP_CYCLES   = 5125;
    localparam int    MARGIN_CYCLES  = 64;
    localparam int    HOLD_CYCLES    = 200;

    logic       core_clk;
    logic       rx_clk;
    logic       add_clk;
    logic       reset_n;
    logic       bist_done;
    logic       bist_fail;

    tohp dut (
        .rx_clk     (rx_clk),
        .rx_data    (8'h00),
        .rx_los     (1'b0),
        .tx_clk     (),
        .tx_data    (),
        .drop_clk   (),
        .drop_data  (),
        .drop_spe   (),
        .drop_j1    (),
        .add_clk    (add_clk),
        .add_data   (8'h00),
        .add_spe    (1'b0),
        .add_j1     (1'b0),
        .core_clk   (core_clk),
        .rst_n      (reset_n),
        .spi_sclk   (1'b0),
        .spi_cs_n   (1'b1),
        .spi_mosi   (1'b0),
        .spi_miso   (),
        .irq_n      (),
        .alarm_rx   (),
        .alarm_core (),
        .test_mode  (1'b0),
        .scan_en    (1'b0),
        .bist_mode  (1'b1),
        .bist_done  (bist_done),
        .bist_fail  (bist_fail)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    int  seed;
    int  state;
    int  add_phase_ps;
    bit  add_stopped;

    initial begin
        seed        = 1;
        add_stopped = $test$plusargs("add_clk_stopped");
        void'($value$plusargs("seed=%d", seed));
        state        = seed;
        add_phase_ps = $unsigned($random(state)) % LINE_PERIOD_PS;
    end

    initial begin
        core_clk = 1'b0;
        forever begin
            #(CORE_PERIOD_PS / 2 * 1ps);
            core_clk = 1'b1;
            #((CORE_PERIOD_PS - CORE_PERIOD_PS / 2) * 1ps);
            core_clk = 1'b0;
        end
    end

    initial rx_clk = 1'b0;
    always #(LINE_PERIOD_PS / 2 * 1ps) rx_clk = ~rx_clk;

    initial begin
        add_clk = 1'b0;
        #1ps;
        if (!add_stopped) begin
            #(add_phase_ps * 1ps);
            forever begin
                add_clk = 1'b1;
                #(LINE_PERIOD_PS / 2 * 1ps);
                add_clk = 1'b0;
                #(LINE_PERIOD_PS / 2 * 1ps);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------
    string condition;
    int    cycle;
    int    done_cycle;
    int    errors;

    task automatic report(input string message);
        errors = errors + 1;
        if (errors <= 10) begin
            $display("BIST FAIL %s: %s at core cycle %0d", condition, message, cycle);
        end
    endtask

    initial begin
        errors     = 0;
        cycle      = 0;
        done_cycle = -1;
        reset_n    = 1'b0;
        #2ps;
        condition = add_stopped ? "add_clk stopped" : "add_clk random phase";
        if (add_stopped) begin
            $display("bist netlist: add_clk stopped, rx_clk running");
        end else begin
            $display("bist netlist: add_clk first rising edge at %0d ps, seed %0d, rx_clk running", add_phase_ps, seed);
        end

        // bist_mode is high from the start, so the run begins at release
        repeat (RESET_CYCLES) @(negedge core_clk);
        reset_n = 1'b1;

        while (done_cycle < 0 && cycle < SWEEP_CYCLES + MARGIN_CYCLES) begin
            @(posedge core_clk);
            cycle = cycle + 1;
            if ((^{bist_done, bist_fail}) === 1'bx) begin
                report($sformatf("bist_done bist_fail = %b%b", bist_done, bist_fail));
            end else if (bist_done) begin
                done_cycle = cycle;
            end
        end

        if (done_cycle < 0) begin
            report("no bist_done");
        end else if (done_cycle < SWEEP_CYCLES) begin
            report("bist_done before the sweep could end");
        end else if (bist_fail !== 1'b0) begin
            report("bist_fail high at bist_done");
        end

        // done and pass must hold
        if (errors == 0) begin
            repeat (HOLD_CYCLES) begin
                @(posedge core_clk);
                cycle = cycle + 1;
                if (errors == 0 && (bist_done !== 1'b1 || bist_fail !== 1'b0)) begin
                    report($sformatf("bist_done bist_fail = %b%b", bist_done, bist_fail));
                end
            end
        end

        $display("bist netlist: bist_done at core cycle %0d after reset, limit %0d", done_cycle, SWEEP_CYCLES + MARGIN_CYCLES);
        if (errors == 0) begin
            $display("BIST PASS %s", condition);
        end else begin
            $display("BIST FAIL %s with %0d errors", condition, errors);
        end
        $finish;
    end

endmodule
