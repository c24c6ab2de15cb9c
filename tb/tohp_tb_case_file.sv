// ----------------------------------------------------------------------------
// tohp_tb_case_file.sv : one line or expect file of a case
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tohp_tb_case_file
    import tohp_tb_pkg::*;
#(
    parameter FILE_NAME = "rx_line.hex",
    parameter DEPTH     = 1048576
) (
    output int   length,
    output logic present,
    output int   errors
);

    // fields 0 to 3 in bytes 0 to 3, field count in bits 34:32
    logic [34:0] entry [0:DEPTH-1];

    string       path;
    string       text;
    int          file;
    int          line_number;
    int          count;
    int          field [0:3];
    int          distance;
    int          repeats;

    tohp_tb_report #(
        .NAME (FILE_NAME)
    ) u_report (
        .errors (errors)
    );

    // ------------------------------------------------------------------------
    // Entries and repeat lines, expanded at time zero
    // ------------------------------------------------------------------------
    initial begin
        length      = 0;
        line_number = 0;
        path        = case_path(FILE_NAME);
        file        = $fopen(path, "r");
        present     = (file != 0);

        while (present && !$feof(file)) begin
            text        = "";
            void'($fgets(text, file));
            line_number = line_number + 1;
            count       = field_count(text);
            for (int i = 0; i < 4; i++)
                field[i] = 0;

            if (first_character(text) == "r" && count == 3) begin
                void'($sscanf(text, "r %h %h", distance, repeats));
                if (distance < 1 || distance > length) begin
                    u_report.fail($sformatf("%s line %0d: repeat distance out of range", path, line_number));
                end else if (length + repeats > DEPTH) begin
                    u_report.fail($sformatf("%s line %0d: more than %0d entries", path, line_number, DEPTH));
                end else begin
                    for (int i = 0; i < repeats; i++) begin
                        entry[length] = entry[length - distance];
                        length        = length + 1;
                    end
                end
            end else if (first_character(text) != "/" && count >= 1 && count <= 4) begin
                case (count)
                    1:       void'($sscanf(text, "%h", field[0]));
                    2:       void'($sscanf(text, "%h %h", field[0], field[1]));
                    3:       void'($sscanf(text, "%h %h %h", field[0], field[1], field[2]));
                    default: void'($sscanf(text, "%h %h %h %h", field[0], field[1], field[2], field[3]));
                endcase
                if (length < DEPTH) begin
                    entry[length] = {count[2:0], field[3][7:0], field[2][7:0], field[1][7:0], field[0][7:0]};
                    length        = length + 1;
                end else begin
                    u_report.fail($sformatf("%s line %0d: more than %0d entries", path, line_number, DEPTH));
                end
            end else if (first_character(text) != "/" && count != 0) begin
                u_report.fail($sformatf("%s line %0d: unreadable", path, line_number));
            end
        end

        if (present)
            $fclose(file);
    end

endmodule
