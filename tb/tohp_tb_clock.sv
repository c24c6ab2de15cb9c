// ----------------------------------------------------------------------------
// tohp_tb_clock.sv : bench clock with ppm offset and stop
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

module tohp_tb_clock (
    input  int   period_ps,
    input  int   ppm,
    input  int   stop_requests,
    input  int   stop_periods,
    output logic clk
);

    localparam longint PARTS = 1000000;

    longint half_parts;
    longint edge_parts;
    int     stops_served;

    // Edges are kept on an absolute grid in millionths of a picosecond, so
    // an offset of a few ppm still adds up over a run.
    initial begin
        clk          = 1'b0;
        stops_served = 0;
        #1;
        wait (period_ps > 0);
        edge_parts = $time * PARTS;

        forever begin
            half_parts = period_ps * (PARTS + longint'(ppm)) / 2;
            edge_parts = edge_parts + half_parts;
            #(edge_parts / PARTS - $time);

            // stop, low for whole periods
            if (stops_served != stop_requests) begin
                stops_served = stop_requests;
                edge_parts   = edge_parts + 2 * half_parts * stop_periods;
                #(edge_parts / PARTS - $time);
            end
            clk = 1'b1;

            edge_parts = edge_parts + half_parts;
            #(edge_parts / PARTS - $time);
            clk = 1'b0;
        end
    end

endmodule
