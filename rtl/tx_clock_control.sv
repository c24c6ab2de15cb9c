// ----------------------------------------------------------------------------
// tx_clock_control.sv : root clock gate enable of the transmit domain
// ----------------------------------------------------------------------------
module tx_clock_control (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        cfg_valid,
    input  logic [11:0] cfg_enable,
    output logic        tx_clock_enable
);

    // This module runs on the ungated add_clk, because the gated domain
    // cannot raise its own enable again once stopped.
    logic provisioned;
    logic provisioned_before;

    assign provisioned = cfg_valid && (cfg_enable != '0);

    // The enable falls two edges after the channels are withdrawn, so the
    // framer has already clocked a zero into tx_data when the gate closes.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            provisioned_before <= 1'b0;
            tx_clock_enable    <= 1'b0;
        end else begin
            provisioned_before <= provisioned;
            tx_clock_enable    <= provisioned || provisioned_before;
        end
    end

endmodule
