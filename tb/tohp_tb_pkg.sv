// ----------------------------------------------------------------------------
// tohp_tb_pkg.sv : line format and case file helpers
// ----------------------------------------------------------------------------
package tohp_tb_pkg;

    // ------------------------------------------------------------------------
    // STM-4 frame
    // ------------------------------------------------------------------------
    localparam int         FRAME_BYTES = 9720;
    localparam int         ROW_BYTES   = 1080;
    localparam int         TOH_BYTES   = 36;
    localparam int         FRAMING     = 12;
    localparam int         C1_POSITION = 24;
    localparam logic [7:0] A1          = 8'hF6;
    localparam logic [7:0] A2          = 8'h28;

    // ------------------------------------------------------------------------
    // Case files
    // ------------------------------------------------------------------------
    function automatic string case_path(input string file_name);
        string test_name;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        return {"tests/cases/", test_name, "/", file_name};
    endfunction

    function automatic bit is_blank(input byte character);
        return character == " " || character == "\t" || character == "\n" || character == 8'h0D;
    endfunction

    // $sscanf returns -1 in Verilator on a line with fewer fields than the
    // format, so the fields are counted first and the format fits the count.
    function automatic int field_count(input string text);
        int count;
        bit in_field;
        count    = 0;
        in_field = 1'b0;
        for (int i = 0; i < text.len(); i++) begin
            if (is_blank(text[i])) begin
                in_field = 1'b0;
            end else if (!in_field) begin
                in_field = 1'b1;
                count    = count + 1;
            end
        end
        return count;
    endfunction

    function automatic byte first_character(input string text);
        for (int i = 0; i < text.len(); i++)
            if (!is_blank(text[i]))
                return text[i];
        return " ";
    endfunction

endpackage
