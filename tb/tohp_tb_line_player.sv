// ----------------------------------------------------------------------------
// tohp_tb_line_player.sv : plays a line or bus file, one entry per cycle
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tohp_tb_line_player #(
    parameter FILE_NAME = "rx_line.hex"
) (
    input  logic       clk,
    input  logic       start,
    output logic [7:0] data,
    output logic       spe,
    output logic       j1,
    output int         index,
    output int         length,
    output logic       done,
    output int         errors
);

    logic present;

    tohp_tb_case_file #(
        .FILE_NAME (FILE_NAME)
    ) u_file (
        .length  (length),
        .present (present),
        .errors  (errors)
    );

    // Entries change on the falling edge, half a cycle before the chip
    // samples them.
    initial begin
        data  = 8'h00;
        spe   = 1'b0;
        j1    = 1'b0;
        index = 0;
        done  = 1'b0;

        // files are read at time zero
        #1;
        if (!present)
            done = 1'b1;
        wait (start);

        while (index < length) begin
            @(negedge clk);
            data  = u_file.entry[index][7:0];
            spe   = u_file.entry[index][8];
            j1    = u_file.entry[index][16];
            index = index + 1;
        end

        @(negedge clk);
        data = 8'h00;
        spe  = 1'b0;
        j1   = 1'b0;
        done = 1'b1;
    end

endmodule
