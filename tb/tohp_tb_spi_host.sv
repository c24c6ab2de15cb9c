// ----------------------------------------------------------------------------
// tohp_tb_spi_host.sv : SPI host playing the case script
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tohp_tb_spi_host
    import tohp_tb_pkg::*;
#(
    parameter DEPTH = 16384
) (
    input  logic        core_clk,
    input  logic        enable,
    input  logic        lines_done,
    input  int          rx_index,
    input  int          add_index,
    input  logic [5:0]  pins,
    output logic        spi_sclk,
    output logic        spi_cs_n,
    output logic        spi_mosi,
    input  logic        spi_miso,
    output logic        pad_reset,
    output logic        lines_start,
    output int          rx_stop_requests,
    output int          rx_stop_periods,
    output int          add_stop_requests,
    output int          add_stop_periods,
    output logic        rx_los_level,
    output int          rx_ppm,
    output int          add_ppm,
    output logic        done,
    output int          errors,
    output logic [31:0] event_count,
    output logic [31:0] overrun_count,
    output int          planned_cycles,
    output int          planned_stops
);

    // ------------------------------------------------------------------------
    // Commands, registers and operations
    // ------------------------------------------------------------------------
    localparam logic [7:0]  COMMAND_WRITE = 8'h02;
    localparam logic [7:0]  COMMAND_READ  = 8'h03;
    localparam logic [15:0] EVENT_COUNT   = 16'h3006;
    localparam logic [15:0] OVERRUN_COUNT = 16'h3007;
    localparam int          BURST_LIMIT   = 1024;
    localparam int          POLL_LIMIT    = 200000;
    localparam int          READ_CYCLES   = 528;

    localparam int OP_WRITE    = 'h1;
    localparam int OP_READ     = 'h2;
    localparam int OP_WAIT     = 'h3;
    localparam int OP_WAIT_RX  = 'h4;
    localparam int OP_RANGE    = 'h5;
    localparam int OP_WAIT_ADD = 'h6;
    localparam int OP_RESET    = 'h7;
    localparam int OP_START    = 'h8;
    localparam int OP_RX_STOP  = 'h9;
    localparam int OP_RX_LOS   = 'hA;
    localparam int OP_RX_PPM   = 'hB;
    localparam int OP_ADD_PPM  = 'hC;
    localparam int OP_POLL     = 'hD;
    localparam int OP_PINS     = 'hE;
    localparam int OP_ADD_STOP = 'hF;

    int          script_op      [0:DEPTH-1];
    logic [15:0] script_address [0:DEPTH-1];
    logic [31:0] script_data    [0:DEPTH-1];
    logic [31:0] script_mask    [0:DEPTH-1];
    int          script_line    [0:DEPTH-1];
    int          script_length;
    logic [31:0] burst          [0:BURST_LIMIT-1];

    string       path;
    string       text;
    int          file;
    int          line_number;
    int          value_op;
    int          value_address;
    int          value_data;
    int          value_mask;
    int          step;
    int          burst_length;
    int          poll_cycles;
    logic [31:0] read_value;

    tohp_tb_report #(
        .NAME ("spi")
    ) u_report (
        .errors (errors)
    );

    // ------------------------------------------------------------------------
    // Script load, OP ADDR DATA MASK
    // ------------------------------------------------------------------------
    initial begin
        script_length  = 0;
        line_number    = 0;
        planned_cycles = 0;
        planned_stops  = 0;
        path           = case_path("spi_script.hex");
        file           = $fopen(path, "r");
        if (file == 0)
            u_report.fail({"cannot open ", path});

        while (file != 0 && !$feof(file)) begin
            text = "";
            void'($fgets(text, file));
            line_number = line_number + 1;

            if (first_character(text) != "/" && field_count(text) != 0) begin
                if (field_count(text) != 4 || script_length >= DEPTH) begin
                    u_report.fail($sformatf("%s line %0d unreadable", path, line_number));
                end else begin
                    void'($sscanf(text, "%h %h %h %h", value_op, value_address, value_data, value_mask));
                    script_op[script_length]      = value_op;
                    script_address[script_length] = value_address[15:0];
                    script_data[script_length]    = value_data;
                    script_mask[script_length]    = value_mask;
                    script_line[script_length]    = line_number;
                    script_length                 = script_length + 1;

                    // run time for the watchdog
                    case (value_op)
                        OP_WAIT,
                        OP_RESET:    planned_cycles = planned_cycles + value_data;
                        OP_RX_STOP,
                        OP_ADD_STOP: planned_stops  = planned_stops + value_data;
                        default:     planned_cycles = planned_cycles + 600;
                    endcase
                end
            end
        end

        if (file != 0)
            $fclose(file);
    end

    // ------------------------------------------------------------------------
    // Bus cycles, spi_sclk = core_clk / 8, changed on the falling core_clk
    // ------------------------------------------------------------------------
    task automatic core_cycles(input int count);
        repeat (count) @(negedge core_clk);
    endtask

    task automatic shift_bit(input logic out_bit, output logic in_bit);
        spi_mosi = out_bit;
        core_cycles(4);
        in_bit   = spi_miso;
        spi_sclk = 1'b1;
        core_cycles(4);
        spi_sclk = 1'b0;
    endtask

    task automatic shift_word(input logic [31:0] out_word, input int bits, output logic [31:0] in_word);
        logic in_bit;
        in_word = '0;
        for (int i = bits - 1; i >= 0; i--) begin
            shift_bit(out_word[i], in_bit);
            in_word = {in_word[30:0], in_bit};
        end
    endtask

    task automatic frame_begin(input logic [7:0] command, input logic [15:0] address);
        logic [31:0] ignored;
        spi_cs_n = 1'b0;
        core_cycles(4);
        shift_word({24'h0, command}, 8, ignored);
        shift_word({16'h0, address}, 16, ignored);
    endtask

    task automatic frame_end();
        core_cycles(4);
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        core_cycles(8);
    endtask

    task automatic write_burst(input logic [15:0] address, input int count);
        logic [31:0] ignored;
        frame_begin(COMMAND_WRITE, address);
        for (int i = 0; i < count; i++)
            shift_word(burst[i], 32, ignored);
        frame_end();
    endtask

    task automatic read_word(input logic [15:0] address, output logic [31:0] value);
        logic [31:0] ignored;
        frame_begin(COMMAND_READ, address);
        shift_word(32'h0, 8, ignored);
        shift_word(32'h0, 32, value);
        frame_end();
    endtask

    function automatic string location(input int at_step);
        return $sformatf("script line %0d, address %04h", script_line[at_step], script_address[at_step]);
    endfunction

    // ------------------------------------------------------------------------
    // Script player
    // ------------------------------------------------------------------------
    initial begin
        spi_sclk          = 1'b0;
        spi_cs_n          = 1'b1;
        spi_mosi          = 1'b0;
        pad_reset         = 1'b0;
        lines_start       = 1'b0;
        rx_stop_requests  = 0;
        rx_stop_periods   = 0;
        add_stop_requests = 0;
        add_stop_periods  = 0;
        rx_los_level      = 1'b0;
        rx_ppm            = 0;
        add_ppm           = 0;
        done              = 1'b0;
        event_count       = '0;
        overrun_count     = '0;
        step              = 0;
        void'($value$plusargs("rx_ppm=%d", rx_ppm));
        void'($value$plusargs("add_ppm=%d", add_ppm));
        #1;
        wait (enable);
        @(negedge core_clk);

        while (step < script_length) begin
            case (script_op[step])
                OP_WRITE: begin
                    burst_length = 0;
                    while (step + burst_length < script_length
                           && burst_length < BURST_LIMIT
                           && script_op[step + burst_length] == OP_WRITE
                           && script_address[step + burst_length] == script_address[step] + 16'(burst_length)) begin
                        burst[burst_length] = script_data[step + burst_length];
                        burst_length        = burst_length + 1;
                    end
                    write_burst(script_address[step], burst_length);
                    step = step + burst_length - 1;
                end

                OP_READ: begin
                    read_word(script_address[step], read_value);
                    if (((read_value ^ script_data[step]) & script_mask[step]) != 0)
                        u_report.fail($sformatf("%s: read %08h, expected %08h under mask %08h",
                                                location(step), read_value, script_data[step], script_mask[step]));
                end

                OP_RANGE: begin
                    read_word(script_address[step], read_value);
                    if (read_value < script_data[step] || read_value > script_mask[step])
                        u_report.fail($sformatf("%s: read %0d, expected %0d to %0d",
                                                location(step), read_value, script_data[step], script_mask[step]));
                end

                OP_POLL: begin
                    poll_cycles = READ_CYCLES;
                    read_word(script_address[step], read_value);
                    while (((read_value ^ script_data[step]) & script_mask[step]) != 0 && poll_cycles < POLL_LIMIT) begin
                        read_word(script_address[step], read_value);
                        poll_cycles = poll_cycles + READ_CYCLES;
                    end
                    if (((read_value ^ script_data[step]) & script_mask[step]) != 0)
                        u_report.fail($sformatf("%s: still %08h after %0d core cycles, expected %08h under mask %08h",
                                                location(step), read_value, POLL_LIMIT, script_data[step], script_mask[step]));
                end

                OP_PINS: begin
                    if (((pins ^ script_data[step][5:0]) & script_mask[step][5:0]) != 0)
                        u_report.fail($sformatf("script line %0d: tx_off irq_n alarm_rx alarm_core bist_done bist_fail = %b, expected %b under mask %b",
                                                script_line[step], pins, script_data[step][5:0], script_mask[step][5:0]));
                end

                OP_WAIT:
                    core_cycles(script_data[step]);

                OP_WAIT_RX:
                    while (rx_index <= script_data[step])
                        core_cycles(1);

                OP_WAIT_ADD:
                    while (add_index <= script_data[step])
                        core_cycles(1);

                // the next operation starts in the first core cycle after release
                OP_RESET: begin
                    pad_reset = 1'b1;
                    core_cycles(script_data[step]);
                    pad_reset = 1'b0;
                end

                OP_START:
                    lines_start = 1'b1;

                OP_RX_STOP: begin
                    rx_stop_periods  = script_data[step];
                    rx_stop_requests = rx_stop_requests + 1;
                end

                OP_ADD_STOP: begin
                    add_stop_periods  = script_data[step];
                    add_stop_requests = add_stop_requests + 1;
                end

                OP_RX_LOS:
                    rx_los_level = script_data[step][0];

                OP_RX_PPM:
                    rx_ppm = script_data[step];

                OP_ADD_PPM:
                    add_ppm = script_data[step];

                default:
                    u_report.fail($sformatf("script line %0d: unknown operation %0h", script_line[step], script_op[step]));
            endcase
            step = step + 1;
        end

        // figures, once both line streams have ended
        while (!lines_done)
            core_cycles(1);
        read_word(EVENT_COUNT, event_count);
        read_word(OVERRUN_COUNT, overrun_count);
        done = 1'b1;
    end

endmodule
