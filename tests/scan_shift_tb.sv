// ----------------------------------------------------------------------------
// scan_shift_tb.sv : scan flush and capture on the placed netlist
// ----------------------------------------------------------------------------
`timescale 1ns/10ps
module scan_shift_tb;

    localparam int    CHAINS     = 8;
    localparam int    DEPTH      = 2048;
    localparam int    EXTRA      = 64;
    localparam real   HALF       = 20.0;

    logic       clock;
    logic [7:0] scan_in;
    logic [7:0] scan_out;
    logic       scan_enable;
    logic       reset_n;

    tohp dut (
        .rx_clk     (clock),
        .rx_data    (scan_in),
        .rx_los     (1'b0),
        .tx_clk     (),
        .tx_data    (),
        .drop_clk   (),
        .drop_data  (scan_out),
        .drop_spe   (),
        .drop_j1    (),
        .add_clk    (clock),
        .add_data   (8'h00),
        .add_spe    (1'b0),
        .add_j1     (1'b0),
        .core_clk   (clock),
        .rst_n      (reset_n),
        .spi_sclk   (1'b0),
        .spi_cs_n   (1'b1),
        .spi_mosi   (1'b0),
        .spi_miso   (),
        .irq_n      (),
        .alarm_rx   (),
        .alarm_core (),
        .test_mode  (1'b1),
        .scan_en    (scan_enable),
        .bist_mode  (1'b0),
        .bist_done  (),
        .bist_fail  ()
    );

    // 25 MHz on core_clk, rx_clk and add_clk
    initial clock = 1'b0;
    always #(HALF) clock = ~clock;

    logic [15:0] lengths [CHAINS];
    logic [27:0] capture [CHAINS * DEPTH];
    logic        loaded  [CHAINS][DEPTH];
    logic        sent    [CHAINS][DEPTH + EXTRA];
    int          longest;
    int          errors;
    int          chain_errors [CHAINS];
    int          checked;
    int          flushed;
    logic [31:0] random;
    logic        shifting;
    realtime     first_shift;
    realtime     last_unload;
    int          reset_faults;

    task automatic compare(input int chain, input logic expected, input string what);
        if (scan_out[chain] !== expected) begin
            errors = errors + 1;
            chain_errors[chain] = chain_errors[chain] + 1;
            if (errors <= 10) begin
                $display("SCAN FAIL %s chain %0d: drop_data is %b, expected %b", what, chain, scan_out[chain], expected);
            end
        end
    endtask

    // rst_n steady while shifting
    // In test_mode every domain reset follows rst_n, and its reset pins have
    // no removal check, so any change from the first shift to the last unload
    // fails the pattern even where no bit is lost.
    initial shifting = 1'b0;
    initial reset_faults = 0;

    always @(reset_n) begin
        if (shifting) begin
            reset_faults = reset_faults + 1;
            if (reset_faults <= 10) begin
                $display("SCAN FAIL reset: rst_n is %b at %0t, inside the shift window from %0t", reset_n, $realtime, first_shift);
            end
        end
    end

    always @(posedge clock) begin
        if (shifting && reset_n !== 1'b1) begin
            reset_faults = reset_faults + 1;
            if (reset_faults <= 10) begin
                $display("SCAN FAIL reset: rst_n is %b at the clock edge at %0t", reset_n, $realtime);
            end
        end
    end

    initial begin
        $timeformat(-9, 1, " ns", 0);
        $readmemh("chain_lengths.hex", lengths);
        $readmemh("capture_table.hex", capture);
        longest = 0;
        for (int c = 0; c < CHAINS; c++) begin
            if (lengths[c] == 0 || lengths[c] >= DEPTH) begin
                $display("SCAN FAIL chain %0d has length %0d", c, lengths[c]);
                $finish;
            end
            if (lengths[c] > longest) begin
                longest = lengths[c];
            end
            chain_errors[c] = 0;
        end
        errors  = 0;
        checked = 0;
        flushed = 0;
        random  = 32'h1d872b41;

        // reset held off, scan selected
        scan_in     = '0;
        scan_enable = 1'b1;
        reset_n     = 1'b0;
        #(5 * HALF);
        reset_n     = 1'b1;
        @(negedge clock);
        first_shift = $realtime;
        shifting    = 1'b1;

        // ---------------------------------------------------------------------
        // Flush
        // ---------------------------------------------------------------------
        // A bit driven before edge t appears at drop_data after edge t + length - 1.
        for (int t = 0; t < longest + EXTRA; t++) begin
            random = {random[30:0], random[31] ^ random[21] ^ random[1] ^ random[0]};
            for (int c = 0; c < CHAINS; c++) begin
                sent[c][t] = random[c] ^ random[c + 8];
            end
            scan_in = '0;
            for (int c = 0; c < CHAINS; c++) begin
                scan_in[c] = sent[c][t];
            end
            @(negedge clock);
            for (int c = 0; c < CHAINS; c++) begin
                if (t >= lengths[c] - 1) begin
                    compare(c, sent[c][t - lengths[c] + 1], "flush");
                    flushed = flushed + 1;
                end
            end
        end

        // position p, counted from the scan input, now holds the bit sent at
        // cycle longest + EXTRA - 1 - p
        for (int c = 0; c < CHAINS; c++) begin
            for (int p = 0; p < lengths[c]; p++) begin
                loaded[c][p] = sent[c][longest + EXTRA - 1 - p];
            end
        end

        // ---------------------------------------------------------------------
        // Capture
        // ---------------------------------------------------------------------
        $display("scan shift: flush done, %0d errors", errors);
        scan_enable = 1'b0;
        @(negedge clock);
        scan_enable = 1'b1;
        scan_in     = '0;

        // ---------------------------------------------------------------------
        // Unload
        // ---------------------------------------------------------------------
        // After k shift edges drop_data shows position length - 1 - k.
        for (int k = 0; k < longest; k++) begin
            for (int c = 0; c < CHAINS; c++) begin
                int          p;
                logic [27:0] entry;
                p = lengths[c] - 1 - k;
                if (p >= 0) begin
                    entry = capture[c * DEPTH + p];
                    case (entry[25:24])
                        2'd1: begin compare(c, 1'b0, "capture"); checked = checked + 1; end
                        2'd2: begin compare(c, 1'b1, "capture"); checked = checked + 1; end
                        2'd3: begin compare(c, loaded[entry[18:16]][entry[15:0]], "capture"); checked = checked + 1; end
                        default: ;
                    endcase
                end
            end
            @(negedge clock);
        end
        shifting    = 1'b0;
        last_unload = $realtime;

        $display("scan shift: rst_n checked from %0t to %0t, %0d faults", first_shift, last_unload, reset_faults);
        $display("scan shift: %0d flush bits and %0d captured bits checked, %0d errors", flushed, checked, errors);
        for (int c = 0; c < CHAINS; c++) begin
            $display("scan shift: chain %0d, length %0d, %0d errors", c, lengths[c], chain_errors[c]);
        end
        if (errors == 0 && checked > 0 && reset_faults == 0) begin
            $display("SCAN PASS");
        end else begin
            $display("SCAN FAIL");
        end
        $finish;
    end

endmodule
