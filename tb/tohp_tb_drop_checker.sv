// ----------------------------------------------------------------------------
// tohp_tb_drop_checker.sv : drop bus against the expected stream
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tohp_tb_drop_checker
    import tohp_tb_pkg::*;
(
    input  logic       rx_clk,
    input  logic       drop_clk,
    input  logic [7:0] drop_data,
    input  logic       drop_spe,
    input  logic       drop_j1,
    input  logic       enable,
    output int         length,
    output int         compared,
    output int         reached,
    output int         gaps,
    output int         errors,
    output logic       aligned,
    output logic       done
);

    // ------------------------------------------------------------------------
    // Check codes of DD S J K
    // ------------------------------------------------------------------------
    localparam int CHECK_DATA    = 1;
    localparam int CHECK_MARKERS = 2;

    int          file_errors;
    int          check_errors;
    logic [34:0] entry;
    int          check;
    int          position;
    logic        data_wrong;
    logic        markers_wrong;
    logic        clock_wrong;
    int          clock_edges;
    int          edges_seen;

    tohp_tb_case_file #(
        .FILE_NAME ("drop_expect.hex")
    ) u_file (
        .length  (length),
        .present (),
        .errors  (file_errors)
    );

    tohp_tb_report #(
        .NAME ("drop")
    ) u_report (
        .errors (check_errors)
    );

    assign errors = file_errors + check_errors;

    // ------------------------------------------------------------------------
    // Compare on the falling rx_clk edge, half a cycle after the bus changes
    // ------------------------------------------------------------------------
    // The bus is sampled on the bench's own rx_clk, so a forwarded clock
    // that stops cannot shift the stream, and drop_clk must then have risen
    // in every cycle with a checked entry.
    initial begin
        clock_edges = 0;
        forever begin
            @(posedge drop_clk);
            clock_edges = clock_edges + 1;
        end
    end

    initial begin
        compared   = 0;
        reached    = 0;
        gaps       = 0;
        edges_seen = 0;
        aligned    = 1'b0;
        done       = 1'b0;

        #1;
        done = (length == 0);
        wait (enable);

        while (!done) begin
            @(negedge rx_clk);

            // first C1 marker
            if (!aligned && drop_j1 === 1'b1 && drop_spe === 1'b0) begin
                aligned = 1'b1;
                $display("drop bus aligned at %0t", $time);
            end

            if (!aligned) begin
                if (drop_spe !== 1'b0)
                    u_report.fail("drop_spe high before the first C1 marker");
            end else begin
                entry = u_file.entry[reached];
                check = (entry[34:32] >= 4) ? {30'h0, entry[25:24]} : CHECK_DATA + CHECK_MARKERS;

                data_wrong    = (check & CHECK_DATA) != 0 && drop_data !== entry[7:0];
                markers_wrong = (check & CHECK_MARKERS) != 0 && {drop_spe, drop_j1} !== {entry[8], entry[16]};
                clock_wrong   = check != 0 && clock_edges == edges_seen;
                if (check != 0)
                    compared = compared + 1;

                if (data_wrong || markers_wrong || clock_wrong)
                    gaps = gaps + 1;

                position = reached + C1_POSITION;
                if (clock_wrong)
                    u_report.fail($sformatf("entry %0d: drop_clk did not rise in its rx_clk cycle", reached));
                else if (data_wrong || markers_wrong)
                    u_report.fail($sformatf("entry %0d (frame %0d, row %0d, byte %0d): data %02h spe %b j1 %b, expected %02h spe %b j1 %b check %0d",
                                            reached, position / FRAME_BYTES, position / ROW_BYTES % 9, position % ROW_BYTES,
                                            drop_data, drop_spe, drop_j1, entry[7:0], entry[8], entry[16], check));

                reached = reached + 1;
                done    = (reached >= length);
            end

            edges_seen = clock_edges;
        end
    end

endmodule
