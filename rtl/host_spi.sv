// ----------------------------------------------------------------------------
// host_spi.sv : oversampled SPI slave and host bus
// ----------------------------------------------------------------------------
module host_spi (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    // pins
    input  logic        spi_sclk,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,

    // processor memories
    output logic        host_req,
    output logic        host_imem,
    output logic        host_write,
    output logic [9:0]  host_addr,
    output logic [31:0] host_wdata,
    input  logic        host_ack,
    input  logic [31:0] host_rdata,

    // scheduler table
    output logic        table_req,
    output logic        table_write,
    output logic [6:0]  table_addr,
    output logic [21:0] table_wdata,
    input  logic        table_ack,
    input  logic [21:0] table_rdata,

    // registers
    output logic [7:0]  reg_addr,
    output logic        reg_read,
    output logic        reg_write,
    output logic [31:0] reg_wdata,
    input  logic [31:0] reg_rdata
);

    // ------------------------------------------------------------------------
    // Protocol constants
    // ------------------------------------------------------------------------
    localparam logic [7:0] COMMAND_WRITE = 8'h02;
    localparam logic [7:0] COMMAND_READ  = 8'h03;

    // word address ranges
    localparam logic [5:0] PAGE_IMEM     = 6'h00;    // 0x0000-0x03FF
    localparam logic [5:0] PAGE_DMEM     = 6'h04;    // 0x1000-0x13FF
    localparam logic [8:0] PAGE_TABLE    = 9'h040;   // 0x2000-0x207F
    localparam logic [7:0] PAGE_REGS     = 8'h30;    // 0x3000-0x30FF

    typedef enum logic [2:0] {
        PHASE_COMMAND,
        PHASE_ADDRESS,
        PHASE_DUMMY,
        PHASE_DATA,
        PHASE_IGNORE
    } phase_t;

    // ------------------------------------------------------------------------
    // Pin sampling
    // ------------------------------------------------------------------------
    logic sclk_sync;
    logic cs_n_sync;
    logic mosi_sync;
    logic sclk_last;
    logic armed;
    logic selected;
    logic selected_last;
    logic sclk_rise;

    tohp_sync #(
        .WIDTH (3)
    ) u_pin_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  ({spi_sclk, spi_cs_n, spi_mosi}),
        .data_out ({sclk_sync, cs_n_sync, mosi_sync})
    );

    // A frame counts only after cs_n has been seen high, so a transfer that
    // was running during reset is ignored until it ends.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sclk_last     <= 1'b0;
            armed         <= 1'b0;
            selected_last <= 1'b0;
        end else begin
            sclk_last     <= sclk_sync;
            selected_last <= selected;

            if (cs_n_sync) begin
                armed <= 1'b1;
            end
        end
    end

    assign selected  = armed && !cs_n_sync;
    assign sclk_rise = selected && sclk_sync && !sclk_last;

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------
    // The frame registers change only on a detected sclk edge and in the
    // cycle after the frame ends, and the bus registers only while an access
    // is issued or open.
    logic bus_busy;
    logic port_enable;
    logic port_clk;

    assign port_enable = sclk_rise || (selected_last && !selected) || bus_busy;

    tohp_clock_gate u_port_gate (
        .clk_in      (clk),
        .enable      (port_enable),
        .test_enable (test_mode),
        .clk_out     (port_clk)
    );

    // ------------------------------------------------------------------------
    // Frame decode
    // ------------------------------------------------------------------------
    phase_t      phase;
    logic        read_mode;
    logic [4:0]  bit_count;
    logic [4:0]  field_last;
    logic        field_done;
    logic [30:0] shift_in;
    logic [31:0] received;
    logic [31:0] shift_out;
    logic [15:0] address;
    logic        issue;
    logic        issue_write;
    logic [15:0] issue_address;
    logic        load_out;
    logic [31:0] read_buffer;

    always_comb begin
        case (phase)
            PHASE_ADDRESS: field_last = 5'd15;
            PHASE_DATA:    field_last = 5'd31;
            default:       field_last = 5'd7;
        endcase
    end

    assign received   = {shift_in[30:0], mosi_sync};
    assign field_done = sclk_rise && bit_count == field_last;

    // each read word is fetched while the one before it is shifted out
    assign load_out      = field_done && read_mode && (phase == PHASE_DUMMY || phase == PHASE_DATA);
    assign issue_write   = field_done && !read_mode && phase == PHASE_DATA;
    assign issue         = issue_write || load_out || (field_done && read_mode && phase == PHASE_ADDRESS);
    assign issue_address = (phase == PHASE_ADDRESS) ? received[15:0] : address;

    always_ff @(posedge port_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase     <= PHASE_COMMAND;
            read_mode <= 1'b0;
            bit_count <= '0;
            shift_in  <= '0;
            shift_out <= '0;
            address   <= '0;
        end else if (!selected) begin
            phase     <= PHASE_COMMAND;
            read_mode <= 1'b0;
            bit_count <= '0;
            shift_out <= '0;
        end else if (sclk_rise) begin
            shift_in <= received[30:0];

            if (field_done) begin
                bit_count <= '0;
            end else begin
                bit_count <= bit_count + 1'b1;
            end

            // Miso moves on the detected rising edge, after the host has
            // sampled the bit. After the falling edge would be too late at
            // sclk = core_clk / 8.
            if (load_out) begin
                shift_out <= read_buffer;
            end else begin
                shift_out <= {shift_out[30:0], 1'b0};
            end

            if (issue) begin
                address <= issue_address + 1'b1;
            end else if (field_done && phase == PHASE_ADDRESS) begin
                address <= received[15:0];
            end

            if (field_done) begin
                case (phase)
                    PHASE_COMMAND: begin
                        if (received[7:0] == COMMAND_WRITE) begin
                            phase <= PHASE_ADDRESS;
                        end else if (received[7:0] == COMMAND_READ) begin
                            phase     <= PHASE_ADDRESS;
                            read_mode <= 1'b1;
                        end else begin
                            phase <= PHASE_IGNORE;
                        end
                    end
                    PHASE_ADDRESS: begin
                        if (read_mode) begin
                            phase <= PHASE_DUMMY;
                        end else begin
                            phase <= PHASE_DATA;
                        end
                    end
                    PHASE_DUMMY: begin
                        phase <= PHASE_DATA;
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

    assign spi_miso = shift_out[31];

    // ------------------------------------------------------------------------
    // Host bus
    // ------------------------------------------------------------------------
    logic        mem_pending;
    logic        mem_capture;
    logic        table_pending;
    logic        table_capture;
    logic        reg_cycle;
    logic        reg_capture;
    logic        access_write;
    logic        access_imem;
    logic [9:0]  access_addr;
    logic [31:0] access_wdata;
    logic        hit_imem;
    logic        hit_dmem;
    logic        hit_table;
    logic        hit_regs;

    assign bus_busy  = mem_pending || mem_capture || table_pending || table_capture || reg_cycle || reg_capture;
    assign hit_imem  = issue_address[15:10] == PAGE_IMEM;
    assign hit_dmem  = issue_address[15:10] == PAGE_DMEM;
    assign hit_table = issue_address[15:7] == PAGE_TABLE;
    assign hit_regs  = issue_address[15:8] == PAGE_REGS;

    always_ff @(posedge port_clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_pending   <= 1'b0;
            mem_capture   <= 1'b0;
            table_pending <= 1'b0;
            table_capture <= 1'b0;
            reg_cycle     <= 1'b0;
            reg_capture   <= 1'b0;
            access_write  <= 1'b0;
            access_imem   <= 1'b0;
            access_addr   <= '0;
            access_wdata  <= '0;
            read_buffer   <= '0;
        end else begin
            // issue
            if (issue && !bus_busy) begin
                access_write  <= issue_write;
                access_imem   <= hit_imem;
                access_addr   <= issue_address[9:0];
                mem_pending   <= hit_imem || hit_dmem;
                table_pending <= hit_table;
                reg_cycle     <= hit_regs;

                if (issue_write) begin
                    access_wdata <= received;
                end

                if (!issue_write && !(hit_imem || hit_dmem || hit_table || hit_regs)) begin
                    read_buffer <= '0;
                end
            end

            // completion
            if (mem_pending && host_ack) begin
                mem_pending <= 1'b0;
                mem_capture <= !access_write;
            end

            if (table_pending && table_ack) begin
                table_pending <= 1'b0;
                table_capture <= !access_write;
            end

            if (reg_cycle) begin
                reg_cycle   <= 1'b0;
                reg_capture <= !access_write;
            end

            // read data, the cycle after the acknowledge
            if (mem_capture) begin
                mem_capture <= 1'b0;
                read_buffer <= host_rdata;
            end

            if (table_capture) begin
                table_capture <= 1'b0;
                read_buffer   <= {10'd0, table_rdata};
            end

            if (reg_capture) begin
                reg_capture <= 1'b0;
                read_buffer <= reg_rdata;
            end
        end
    end

    assign host_req    = mem_pending;
    assign host_imem   = access_imem;
    assign host_write  = access_write;
    assign host_addr   = access_addr;
    assign host_wdata  = access_wdata;

    assign table_req   = table_pending;
    assign table_write = access_write;
    assign table_addr  = access_addr[6:0];
    assign table_wdata = access_wdata[21:0];

    assign reg_addr    = access_addr[7:0];
    assign reg_read    = reg_cycle && !access_write;
    assign reg_write   = reg_cycle && access_write;
    assign reg_wdata   = access_wdata;

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (issue) begin
            assert (!bus_busy)
                else $error("host_spi: access to %04h dropped, previous access still open", issue_address);
        end
    end

endmodule
