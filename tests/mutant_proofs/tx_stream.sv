// ----------------------------------------------------------------------------
// tx_stream.sv : transmit pointer generator and framer, as in tohp_core
// ----------------------------------------------------------------------------
module tx_stream (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        cfg_valid,
    input  logic [3:0]  cfg_au4,
    input  logic [11:0] cfg_enable,
    input  logic [3:0]  index,
    input  logic        ahead_spe,
    input  logic        ahead_h3,
    input  logic        ahead_stuff,
    input  logic [9:0]  j1_offset,
    input  logic        j1_seen,
    input  logic        framed,
    input  logic [7:0]  delayed_data,
    input  logic        delayed_j1,
    input  logic [3:0]  delayed_row,
    input  logic [6:0]  delayed_group,
    output logic        a_men,
    output logic        a_ren,
    output logic        a_wen,
    output logic [7:0]  a_addr,
    output logic [31:0] a_bm,
    input  logic [31:0] a_dout,
    output logic [7:0]  tx_data,
    output logic        tx_toggle
);

    logic [7:0] stream_data;
    logic       stream_framed;
    logic [3:0] stream_row;
    logic [6:0] stream_group;
    logic [3:0] stream_index;
    logic [3:0] slot;

    // byte slot count, as tx_add keeps it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot <= '0;
        end else begin
            slot <= (slot == 4'd11) ? '0 : slot + 4'd1;
        end
    end

    tx_pointer u_pointer (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (1'b0),
        .cfg_au4       (cfg_au4),
        .cfg_enable    (cfg_enable),
        .index         (index),
        .slot          (slot),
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
        .stream_data   (stream_data),
        .stream_framed (stream_framed),
        .stream_row    (stream_row),
        .stream_group  (stream_group),
        .stream_index  (stream_index)
    );

    tx_framer u_framer (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (1'b0),
        .cfg_valid     (cfg_valid),
        .cfg_enable    (cfg_enable),
        .stream_data   (stream_data),
        .stream_framed (stream_framed),
        .stream_row    (stream_row),
        .stream_group  (stream_group),
        .stream_index  (stream_index),
        .slot          (slot),
        .a_men         (a_men),
        .a_ren         (a_ren),
        .a_wen         (a_wen),
        .a_addr        (a_addr),
        .a_bm          (a_bm),
        .a_dout        (a_dout),
        .tx_data       (tx_data),
        .tx_toggle     (tx_toggle)
    );

endmodule
