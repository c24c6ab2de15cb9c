// ----------------------------------------------------------------------------
// cpu_access.sv : load and store address map and lanes
// ----------------------------------------------------------------------------
module cpu_access (
    input  logic [31:0] address,
    input  logic [1:0]  size,
    input  logic [31:0] store_value,
    output logic        in_dmem,
    output logic        in_io,
    output logic        misaligned,
    output logic        access_fault,
    output logic [31:0] write_data,
    output logic [31:0] write_mask
);

    localparam logic [1:0] SIZE_BYTE = 2'd0;
    localparam logic [1:0] SIZE_HALF = 2'd1;
    localparam logic [1:0] SIZE_WORD = 2'd2;

    localparam logic [3:0] REGION_OHB_RX = 4'h1;
    localparam logic [3:0] REGION_OHB_TX = 4'h2;
    localparam logic [3:0] REGION_REGS   = 4'h3;
    localparam logic [3:0] REGION_TABLE  = 4'h4;

    // six registers at 0x3000_0000 to 0x3000_0014
    localparam logic [2:0] REGISTER_LAST = 3'd5;

    logic [3:0] region;
    logic       region_low_clear;
    logic       register_present;

    // ------------------------------------------------------------------------
    // Address map
    // ------------------------------------------------------------------------
    assign region           = address[31:28];
    assign region_low_clear = address[27:9] == 19'd0;
    assign register_present = (address[8:5] == 4'd0) && (address[4:2] <= REGISTER_LAST);

    assign in_dmem = address[31:12] == 20'd0;
    assign in_io   = region_low_clear
                  && ((region == REGION_OHB_RX) || (region == REGION_OHB_TX) || (region == REGION_TABLE)
                   || ((region == REGION_REGS) && register_present));

    assign misaligned   = ((size == SIZE_WORD) && (address[1:0] != 2'b00))
                       || ((size == SIZE_HALF) && address[0]);
    assign access_fault = !in_dmem && (!in_io || (size != SIZE_WORD));

    // ------------------------------------------------------------------------
    // Store lanes
    // ------------------------------------------------------------------------
    always_comb begin
        case (size)
            SIZE_BYTE: begin
                write_data = {4{store_value[7:0]}};
                write_mask = 32'h0000_00FF << {address[1:0], 3'b000};
            end

            SIZE_HALF: begin
                write_data = {2{store_value[15:0]}};
                write_mask = address[1] ? 32'hFFFF_0000 : 32'h0000_FFFF;
            end

            default: begin
                write_data = store_value;
                write_mask = 32'hFFFF_FFFF;
            end
        endcase
    end

endmodule
