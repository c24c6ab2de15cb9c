// ----------------------------------------------------------------------------
// cpu_load_align.sv : load byte select and extension
// ----------------------------------------------------------------------------
module cpu_load_align (
    input  logic [31:0] word,
    input  logic [1:0]  offset,
    input  logic [1:0]  size,
    input  logic        zero_extend,
    output logic [31:0] value
);

    logic [7:0]  byte_lane;
    logic [15:0] half_lane;
    logic        byte_sign;
    logic        half_sign;

    always_comb begin
        case (offset)
            2'd0:    byte_lane = word[7:0];
            2'd1:    byte_lane = word[15:8];
            2'd2:    byte_lane = word[23:16];
            default: byte_lane = word[31:24];
        endcase
    end

    assign half_lane = offset[1] ? word[31:16] : word[15:0];
    assign byte_sign = byte_lane[7] && !zero_extend;
    assign half_sign = half_lane[15] && !zero_extend;

    always_comb begin
        case (size)
            2'd0:    value = {{24{byte_sign}}, byte_lane};
            2'd1:    value = {{16{half_sign}}, half_lane};
            default: value = word;
        endcase
    end

endmodule
