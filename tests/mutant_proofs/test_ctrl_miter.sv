// ----------------------------------------------------------------------------
// test_ctrl_miter.sv : original and mutated test_ctrl on shared inputs
// ----------------------------------------------------------------------------
module test_ctrl_miter (
    input wire         clk,
    input wire         rst_n,
    input wire         test_mode,
    input wire         bist_mode,
    input wire         host_start,
    input wire         core_idle,
    input wire [4:0]   port_enable,
    input wire [255:0] capture,
    input wire [31:0]  ohb_tx_a_dout
);

    // pins of both copies
    wire        original_bist_clk;
    wire        mutant_bist_clk;
    wire        original_bist_en;
    wire        mutant_bist_en;
    wire [62:0] original_pins;
    wire [62:0] mutant_pins;

    test_ctrl_original u_original (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .bist_mode     (bist_mode),
        .host_start    (host_start),
        .core_idle     (core_idle),
        .port_enable   (port_enable),
        .capture       (capture),
        .ohb_tx_a_dout (ohb_tx_a_dout),
        .sched_hold    (original_pins[0]),
        .line_hold     (original_pins[1]),
        .bist_active   (original_pins[2]),
        .bist_clk      (original_bist_clk),
        .bist_en       (original_bist_en),
        .bist_addr     (original_pins[11:3]),
        .bist_din      (original_pins[43:12]),
        .single_men    (original_pins[44]),
        .single_wen    (original_pins[45]),
        .single_ren    (original_pins[46]),
        .dual_a_men    (original_pins[47]),
        .dual_a_wen    (original_pins[48]),
        .dual_a_ren    (original_pins[49]),
        .dual_b_men    (original_pins[50]),
        .dual_b_wen    (original_pins[51]),
        .dual_b_ren    (original_pins[52]),
        .done          (original_pins[53]),
        .fail          (original_pins[54]),
        .fail_mask     (original_pins[62:55])
    );

    test_ctrl_mutant u_mutant (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .bist_mode     (bist_mode),
        .host_start    (host_start),
        .core_idle     (core_idle),
        .port_enable   (port_enable),
        .capture       (capture),
        .ohb_tx_a_dout (ohb_tx_a_dout),
        .sched_hold    (mutant_pins[0]),
        .line_hold     (mutant_pins[1]),
        .bist_active   (mutant_pins[2]),
        .bist_clk      (mutant_bist_clk),
        .bist_en       (mutant_bist_en),
        .bist_addr     (mutant_pins[11:3]),
        .bist_din      (mutant_pins[43:12]),
        .single_men    (mutant_pins[44]),
        .single_wen    (mutant_pins[45]),
        .single_ren    (mutant_pins[46]),
        .dual_a_men    (mutant_pins[47]),
        .dual_a_wen    (mutant_pins[48]),
        .dual_a_ren    (mutant_pins[49]),
        .dual_b_men    (mutant_pins[50]),
        .dual_b_wen    (mutant_pins[51]),
        .dual_b_ren    (mutant_pins[52]),
        .done          (mutant_pins[53]),
        .fail          (mutant_pins[54]),
        .fail_mask     (mutant_pins[62:55])
    );

    // reset state
    always @*
        if ($initstate)
            assume (!rst_n && !clk);

    // outputs
    always @* begin
        assert (original_pins == mutant_pins);
        assert (original_bist_en == mutant_bist_en);
`ifdef IDLE_BIST_CLK
        // Every macro takes BIST_CLK through its BIST multiplexer, so the
        // clock is compared only while BIST_EN selects it.
        if (original_bist_en || mutant_bist_en)
            assert (original_bist_clk == mutant_bist_clk);
`else
        assert (original_bist_clk == mutant_bist_clk);
`endif
    end

endmodule
