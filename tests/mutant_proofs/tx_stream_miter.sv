// ----------------------------------------------------------------------------
// tx_stream_miter.sv : original and mutated tx_stream on shared inputs
// ----------------------------------------------------------------------------
module tx_stream_miter (
    input wire        clk,
    input wire        rst_n,
    input wire        cfg_valid,
    input wire [3:0]  cfg_au4,
    input wire [11:0] cfg_enable,
    input wire [3:0]  index,
    input wire        ahead_spe,
    input wire        ahead_h3,
    input wire        ahead_stuff,
    input wire [9:0]  j1_offset,
    input wire        j1_seen,
    input wire        framed,
    input wire [7:0]  delayed_data,
    input wire        delayed_j1,
    input wire [3:0]  delayed_row,
    input wire [6:0]  delayed_group,
    input wire [31:0] a_dout
);

    // pins of both copies
    wire [51:0] original_pins;
    wire [51:0] mutant_pins;

    tx_stream_original u_original (
        .clk           (clk),
        .rst_n         (rst_n),
        .cfg_valid     (cfg_valid),
        .cfg_au4       (cfg_au4),
        .cfg_enable    (cfg_enable),
        .index         (index),
        .ahead_spe     (ahead_spe),
        .ahead_h3      (ahead_h3),
        .ahead_stuff   (ahead_stuff),
        .j1_offset     (j1_offset),
        .j1_seen       (j1_seen),
        .framed        (framed),
        .delayed_data  (delayed_data),
        .delayed_j1    (delayed_j1),
        .delayed_row   (delayed_row),
        .delayed_group (delayed_group),
        .a_dout        (a_dout),
        .a_men         (original_pins[0]),
        .a_ren         (original_pins[1]),
        .a_wen         (original_pins[2]),
        .a_addr        (original_pins[10:3]),
        .a_bm          (original_pins[42:11]),
        .tx_data       (original_pins[50:43]),
        .tx_toggle     (original_pins[51])
    );

    tx_stream_mutant u_mutant (
        .clk           (clk),
        .rst_n         (rst_n),
        .cfg_valid     (cfg_valid),
        .cfg_au4       (cfg_au4),
        .cfg_enable    (cfg_enable),
        .index         (index),
        .ahead_spe     (ahead_spe),
        .ahead_h3      (ahead_h3),
        .ahead_stuff   (ahead_stuff),
        .j1_offset     (j1_offset),
        .j1_seen       (j1_seen),
        .framed        (framed),
        .delayed_data  (delayed_data),
        .delayed_j1    (delayed_j1),
        .delayed_row   (delayed_row),
        .delayed_group (delayed_group),
        .a_dout        (a_dout),
        .a_men         (mutant_pins[0]),
        .a_ren         (mutant_pins[1]),
        .a_wen         (mutant_pins[2]),
        .a_addr        (mutant_pins[10:3]),
        .a_bm          (mutant_pins[42:11]),
        .tx_data       (mutant_pins[50:43]),
        .tx_toggle     (mutant_pins[51])
    );

    // reset state
    always @*
        if ($initstate)
            assume (!rst_n && !clk);

    // outputs
    always @*
        assert (original_pins == mutant_pins);

endmodule
