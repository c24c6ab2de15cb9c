// ----------------------------------------------------------------------------
// tohp_tb_tx_checker.sv : transmit line framing, parity and compare
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tohp_tb_tx_checker
    import tohp_tb_pkg::*;
(
    input  logic       add_clk,
    input  logic       tx_clk,
    input  logic [7:0] tx_data,
    input  logic       enable,
    input  int         add_index,
    output int         length,
    output int         compared,
    output int         reached,
    output int         gaps,
    output int         errors,
    output logic       done
);

    // ------------------------------------------------------------------------
    // Parity bytes and framing search
    // ------------------------------------------------------------------------
    localparam int RSOH_ROWS     = 3;
    localparam int B2_POSITION   = 4320;
    localparam int B2_BYTES      = 12;
    localparam int SEARCH_FROM   = 19440;
    localparam int SEARCH_CYCLES = 256;

    // ------------------------------------------------------------------------
    // Entry classes of DD C AA SS
    // ------------------------------------------------------------------------
    localparam int CLASS_NONE     = 0;
    localparam int CLASS_EXACT    = 1;
    localparam int CLASS_EITHER   = 2;
    localparam int CLASS_SEQUENCE = 3;
    localparam int CLASS_SLIP     = 4;
    localparam int CLASS_B3       = 5;
    localparam int CLASS_B1       = 6;
    localparam int CLASS_B2       = 7;
    localparam int CLASS_RISE     = 8;

    int          file_errors;
    int          check_errors;
    logic [34:0] entry;
    logic [7:0]  scrambler [0:FRAME_BYTES-1];
    logic [6:0]  state;

    // search
    int          cycle;
    int          start;
    int          a1_run;
    int          a2_run;
    logic        searching;
    logic        aligned;

    // compare
    int          position;
    int          frame;
    int          entry_class;
    logic [7:0]  line_byte;
    string       reason;
    int          clock_edges;
    int          edges_seen;

    // sequence numbers
    int          number_frame;
    logic [7:0]  number;
    logic        have_number;
    logic [7:0]  rise;

    // parity of the previous frame
    logic [7:0]  b1_running;
    logic [7:0]  b1_previous;
    logic [7:0]  b2_running  [0:B2_BYTES-1];
    logic [7:0]  b2_previous [0:B2_BYTES-1];
    logic [7:0]  b3_offset   [0:255];
    logic        b3_known    [0:255];

    tohp_tb_case_file #(
        .FILE_NAME ("tx_expect.hex")
    ) u_file (
        .length  (length),
        .present (),
        .errors  (file_errors)
    );

    tohp_tb_report #(
        .NAME ("tx")
    ) u_report (
        .errors (check_errors)
    );

    assign errors = file_errors + check_errors;

    // ------------------------------------------------------------------------
    // Scrambler, 1 + x^6 + x^7, all ones at row 1 byte 36
    // ------------------------------------------------------------------------
    initial begin
        state = 7'h7F;
        for (int i = 0; i < FRAME_BYTES; i++) begin
            scrambler[i] = 8'h00;
            if (i >= TOH_BYTES) begin
                for (int k = 7; k >= 0; k--) begin
                    scrambler[i][k] = state[6];
                    state           = {state[5:0], state[6] ^ state[5]};
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sequence number rule
    // ------------------------------------------------------------------------
    task automatic check_number(input logic [7:0] value, input int rule, input logic [7:0] expected_rise,
                                output string why);
        why = "";
        if (have_number && number_frame == frame) begin
            if (value !== number)
                why = $sformatf("sequence number %02h after %02h in the same frame", value, number);
            return;
        end

        rise = value - number;
        if (!have_number || number_frame != frame - 1) begin
            if (rule != CLASS_SLIP)
                why = $sformatf("sequence number %02h with none in the frame before", value);
        end else if (rule == CLASS_SEQUENCE && rise != 8'd1) begin
            why = $sformatf("sequence number %02h after %02h, the rise must be 1", value, number);
        end else if (rule == CLASS_SLIP && rise > 8'd2) begin
            why = $sformatf("sequence number %02h after %02h, the rise must be 0 to 2", value, number);
        end else if (rule == CLASS_RISE && rise != expected_rise) begin
            why = $sformatf("sequence number %02h after %02h, the rise must be %0d", value, number, expected_rise);
        end

        number       = value;
        number_frame = frame;
        have_number  = 1'b1;
    endtask

    // ------------------------------------------------------------------------
    // One entry against one line byte
    // ------------------------------------------------------------------------
    task automatic check_entry(output string why);
        logic [7:0] tag;
        int         lane;
        why       = "";
        tag       = entry[23:16];
        line_byte = tx_data ^ scrambler[position];
        if (entry[34:32] >= 4 && entry[31:24] !== scrambler[position])
            u_report.fail($sformatf("expected entry %0d gives scrambler byte %02h, the bench has %02h",
                                    reached, entry[31:24], scrambler[position]));

        case (entry_class)
            CLASS_NONE: ;

            CLASS_EXACT:
                if (tx_data !== entry[7:0])
                    why = $sformatf("expected %02h (before scrambling %02h)", entry[7:0], entry[7:0] ^ scrambler[position]);

            CLASS_EITHER:
                if (tx_data !== entry[7:0] && tx_data !== tag)
                    why = $sformatf("expected %02h or %02h (before scrambling %02h or %02h)", entry[7:0], tag,
                                    entry[7:0] ^ scrambler[position], tag ^ scrambler[position]);

            CLASS_SEQUENCE,
            CLASS_SLIP,
            CLASS_RISE:
                check_number(line_byte, entry_class, tag, why);

            CLASS_B3: begin
                if (b3_known[tag] && (tx_data ^ entry[7:0]) !== b3_offset[tag])
                    why = $sformatf("B3 differs from %02h by %02h, earlier by %02h on tag %02h",
                                    entry[7:0], tx_data ^ entry[7:0], b3_offset[tag], tag);
                b3_offset[tag] = tx_data ^ entry[7:0];
                b3_known[tag]  = 1'b1;
            end

            CLASS_B1:
                if (frame == 0)
                    why = "B1 of the first compared frame has no previous frame";
                else if (line_byte !== b1_previous)
                    why = $sformatf("B1 %02h, parity of the previous frame %02h", line_byte, b1_previous);

            CLASS_B2: begin
                lane = position - B2_POSITION;
                if (frame == 0 || lane < 0 || lane >= B2_BYTES)
                    why = "B2 class outside row 5 bytes 0 to 11 of a frame after the first";
                else if (line_byte !== b2_previous[lane])
                    why = $sformatf("B2 byte %0d %02h, parity of the previous frame %02h", lane, line_byte, b2_previous[lane]);
            end

            default:
                why = "unknown class";
        endcase
    endtask

    // BIP-8 covers the scrambled frame, BIP-96 the unscrambled frame
    // without the regenerator section overhead.
    task automatic add_parity();
        if (position == 0) begin
            b1_previous = b1_running;
            b1_running  = 8'h00;
            for (int j = 0; j < B2_BYTES; j++) begin
                b2_previous[j] = b2_running[j];
                b2_running[j]  = 8'h00;
            end
        end

        b1_running = b1_running ^ tx_data;
        if (position / ROW_BYTES >= RSOH_ROWS || position % ROW_BYTES >= TOH_BYTES)
            b2_running[position % ROW_BYTES % B2_BYTES] = b2_running[position % ROW_BYTES % B2_BYTES] ^ line_byte;
    endtask

    // ------------------------------------------------------------------------
    // Framing search after add frame 2 has started
    // ------------------------------------------------------------------------
    // The line is sampled on the falling edge of the bench's own add_clk, so
    // a forwarded clock that stops during a transmit reset cannot shift the
    // stream, and tx_clk must then have risen in every cycle with a checked
    // entry.
    initial begin
        clock_edges = 0;
        forever begin
            @(posedge tx_clk);
            clock_edges = clock_edges + 1;
        end
    end

    initial begin
        compared     = 0;
        reached      = 0;
        gaps         = 0;
        cycle        = 0;
        a1_run       = 0;
        a2_run       = 0;
        searching    = 1'b0;
        aligned      = 1'b0;
        have_number  = 1'b0;
        number       = 8'h00;
        number_frame = 0;
        b1_running   = 8'h00;
        b1_previous  = 8'h00;
        edges_seen   = 0;
        done         = 1'b0;
        for (int j = 0; j < B2_BYTES; j++) begin
            b2_running[j]  = 8'h00;
            b2_previous[j] = 8'h00;
        end
        for (int tag = 0; tag < 256; tag++) begin
            b3_offset[tag] = 8'h00;
            b3_known[tag]  = 1'b0;
        end

        #1;
        done = (length == 0);
        wait (enable);

        while (!done && !aligned) begin
            @(negedge add_clk);
            searching = searching || add_index > SEARCH_FROM;

            if (searching) begin
                cycle = cycle + 1;
                if (tx_data === A2 && a1_run >= FRAMING) begin
                    a2_run = a2_run + 1;
                end else begin
                    a2_run = 0;
                    a1_run = (tx_data === A1) ? a1_run + 1 : 0;
                end

                if (a2_run == FRAMING) begin
                    aligned = 1'b1;
                    start   = cycle - 2 * FRAMING + 1;
                    $display("tx line aligned at %0t, framing starts %0d cycles after add entry %0d", $time, start, SEARCH_FROM);
                    if (start > SEARCH_CYCLES)
                        u_report.fail($sformatf("framing starts %0d cycles after add entry %0d, more than %0d",
                                                start, SEARCH_FROM, SEARCH_CYCLES));

                    // The framing bytes have passed already. They add nothing
                    // to either parity.
                    for (int i = 0; i < 2 * FRAMING; i++) begin
                        entry    = u_file.entry[i];
                        compared = compared + 1;
                        if (entry[7:0] !== ((i < FRAMING) ? A1 : A2))
                            u_report.fail($sformatf("expected entry %0d is %02h, not framing", i, entry[7:0]));
                    end
                    reached = 2 * FRAMING;
                end else if (cycle > SEARCH_CYCLES + 2 * FRAMING) begin
                    u_report.fail($sformatf("no A1 A2 framing within %0d cycles after add entry %0d", SEARCH_CYCLES, SEARCH_FROM));
                    done = 1'b1;
                end
            end
        end

        // --------------------------------------------------------------------
        // Compare one entry per cycle
        // --------------------------------------------------------------------
        while (!done) begin
            @(negedge add_clk);
            entry       = u_file.entry[reached];
            entry_class = {24'h0, entry[15:8]};
            position    = reached % FRAME_BYTES;
            frame       = reached / FRAME_BYTES;

            check_entry(reason);
            add_parity();
            if (entry_class != CLASS_NONE && clock_edges == edges_seen)
                reason = "tx_clk did not rise in its add_clk cycle";
            edges_seen = clock_edges;
            if (entry_class != CLASS_NONE)
                compared = compared + 1;

            if (reason != "") begin
                gaps = gaps + 1;
                u_report.fail($sformatf("entry %0d (frame %0d, row %0d, byte %0d) class %0d: %02h (before scrambling %02h), %s",
                                        reached, frame, position / ROW_BYTES, position % ROW_BYTES, entry_class,
                                        tx_data, line_byte, reason));
            end

            reached = reached + 1;
            done    = (reached >= length);
        end
    end

endmodule
