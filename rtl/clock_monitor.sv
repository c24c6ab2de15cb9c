// ----------------------------------------------------------------------------
// clock_monitor.sv : line clock activity seen from the core
// ----------------------------------------------------------------------------
module clock_monitor (
    input  logic line_clk,
    input  logic line_rst_n,
    input  logic core_clk,
    input  logic core_rst_n,
    output logic active
);

    // The line clock divided by four gives levels of about three core cycles,
    // and an edge at least every four core cycles while it runs.
    localparam logic [3:0] QUIET_LIMIT = 4'd12;

    logic [1:0] divider;
    logic       divided_sync;
    logic       divided_seen;
    logic [3:0] quiet_count;

    // ------------------------------------------------------------------------
    // Line side
    // ------------------------------------------------------------------------
    always_ff @(posedge line_clk or negedge line_rst_n) begin
        if (!line_rst_n) begin
            divider <= 2'd0;
        end else begin
            divider <= divider + 2'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------------
    tohp_sync u_sync (
        .clk      (core_clk),
        .rst_n    (core_rst_n),
        .data_in  (divider[1]),
        .data_out (divided_sync)
    );

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            divided_seen <= 1'b0;
            quiet_count  <= QUIET_LIMIT;
            active       <= 1'b0;
        end else begin
            divided_seen <= divided_sync;

            if (divided_sync != divided_seen) begin
                quiet_count <= 4'd0;
            end else if (quiet_count != QUIET_LIMIT) begin
                quiet_count <= quiet_count + 4'd1;
            end

            active <= (quiet_count != QUIET_LIMIT);
        end
    end

endmodule
