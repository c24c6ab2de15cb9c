// ----------------------------------------------------------------------------
// io_fabric.sv : processor I/O bus decode
// ----------------------------------------------------------------------------
module io_fabric (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        bist_active,

    // processor I/O bus
    input  logic        io_valid,
    input  logic        io_write,
    input  logic [31:0] io_addr,
    input  logic [31:0] io_wdata,
    output logic [31:0] io_rdata,

    // buffer halves, latched at event release
    input  logic        event_release,
    input  logic        rx_half,
    input  logic        tx_half,

    // ohb_rx port B
    output logic        rx_b_men,
    output logic        rx_b_ren,
    output logic [7:0]  rx_b_addr,
    input  logic [31:0] rx_b_dout,
    output logic [31:0] rx_capture,

    // ohb_tx stores
    output logic        store_valid,
    output logic [7:0]  store_addr,
    output logic [31:0] store_data,

    // register window, read data registered in the bank
    output logic [2:0]  reg_addr,
    output logic        reg_read,
    output logic        reg_write,
    output logic [31:0] reg_wdata,
    input  logic [31:0] reg_rdata,

    // scheduler table, request and read data registered in the scheduler
    output logic        table_read,
    output logic [6:0]  table_index,
    input  logic [21:0] table_data
);

    localparam logic [3:0] REGION_OHB_RX = 4'h1;
    localparam logic [3:0] REGION_OHB_TX = 4'h2;
    localparam logic [3:0] REGION_REGS   = 4'h3;
    localparam logic [3:0] REGION_TABLE  = 4'h4;

    logic rx_half_latched;
    logic tx_half_latched;
    logic read_rx;
    logic read_reg;
    logic read_table;
    logic write_tx;
    logic write_reg;
    logic select_rx;
    logic select_reg;
    logic select_table;
    logic return_rx;
    logic return_reg;
    logic return_table;

    // The processor checks the map and the alignment itself.
    logic unused_address;

    assign unused_address = ^{io_addr[27:9], io_addr[1:0]};

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------
    // Every register here follows a bus request, an event release or BIST,
    // and the pipeline bits need one more edge to fall.
    logic fabric_enable;
    logic fabric_clk;

    assign fabric_enable = io_valid || event_release || bist_active
                        || store_valid || reg_write
                        || select_rx || select_reg || select_table
                        || return_rx || return_reg || return_table;

    tohp_clock_gate u_fabric_gate (
        .clk_in      (clk),
        .enable      (fabric_enable),
        .test_enable (test_mode),
        .clk_out     (fabric_clk)
    );

    // ------------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------------
    assign read_rx    = io_valid && !io_write && (io_addr[31:28] == REGION_OHB_RX) && !bist_active;
    assign read_reg   = io_valid && !io_write && (io_addr[31:28] == REGION_REGS);
    assign read_table = io_valid && !io_write && (io_addr[31:28] == REGION_TABLE);
    assign write_tx   = io_valid && io_write && (io_addr[31:28] == REGION_OHB_TX) && !bist_active;
    assign write_reg  = io_valid && io_write && (io_addr[31:28] == REGION_REGS);

    always_ff @(posedge fabric_clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_half_latched <= 1'b0;
            tx_half_latched <= 1'b0;
        end else if (event_release) begin
            rx_half_latched <= rx_half;
            tx_half_latched <= tx_half;
        end
    end

    // ------------------------------------------------------------------------
    // Receive buffer
    // ------------------------------------------------------------------------
    // The macro's own input register takes the request straight from the
    // processor's bus registers, so the read data is registered one cycle
    // later and reaches the processor in the second cycle.
    assign rx_b_men  = read_rx;
    assign rx_b_ren  = read_rx;
    assign rx_b_addr = {rx_half_latched, io_addr[8:2]};

    // read data register, also the BIST capture of port B
    always_ff @(posedge fabric_clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_capture <= 32'd0;
        end else if (select_rx || bist_active) begin
            rx_capture <= rx_b_dout;
        end
    end

    // ------------------------------------------------------------------------
    // Scheduler table
    // ------------------------------------------------------------------------
    // The scheduler registers the request as the select of its read
    // multiplexer, which then has a whole cycle to the read data register.
    assign table_read  = read_table;
    assign table_index = io_addr[8:2];

    // ------------------------------------------------------------------------
    // Registered requests
    // ------------------------------------------------------------------------
    always_ff @(posedge fabric_clk or negedge rst_n) begin
        if (!rst_n) begin
            store_valid <= 1'b0;
            store_addr  <= 8'd0;
            store_data  <= 32'd0;
            reg_write   <= 1'b0;
            reg_addr    <= 3'd0;
            reg_wdata   <= 32'd0;
        end else begin
            store_valid <= write_tx;
            reg_write   <= write_reg;

            if (write_tx) begin
                store_addr <= {tx_half_latched, io_addr[8:2]};
                store_data <= io_wdata;
            end

            if (read_reg || write_reg) begin
                reg_addr  <= io_addr[4:2];
                reg_wdata <= io_wdata;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------
    // The register bank and the scheduler register their own read data, so
    // every source returns in the second cycle after the request.
    always_ff @(posedge fabric_clk or negedge rst_n) begin
        if (!rst_n) begin
            select_rx    <= 1'b0;
            select_reg   <= 1'b0;
            select_table <= 1'b0;
            return_rx    <= 1'b0;
            return_reg   <= 1'b0;
            return_table <= 1'b0;
        end else begin
            select_rx    <= read_rx;
            select_reg   <= read_reg;
            select_table <= read_table;
            return_rx    <= select_rx;
            return_reg   <= select_reg;
            return_table <= select_table;
        end
    end

    // the register bank registers its read data in the select cycle
    assign reg_read = select_reg;

    assign io_rdata = ({32{return_rx}} & rx_capture)
                    | ({32{return_reg}} & reg_rdata)
                    | ({32{return_table}} & {10'd0, table_data});

endmodule
