// ----------------------------------------------------------------------------
// cpu_alu.sv : execute stage arithmetic, logic and compare
// ----------------------------------------------------------------------------
module cpu_alu (
    input  logic [31:0] operand_a,
    input  logic [31:0] operand_b,
    input  logic [2:0]  funct3,
    input  logic        arithmetic,
    input  logic        alternate,
    input  logic        subtract,
    input  logic        link_select,
    input  logic [31:0] link,
    output logic [31:0] sum,
    output logic        equal,
    output logic        less_signed,
    output logic        less_unsigned,
    output logic [31:0] result
);

    logic        shift_left_select;
    logic [31:0] addend;
    logic [31:0] shift_source;
    logic        lower_less;
    logic        shift_fill;
    logic [31:0] shift_right;
    logic [31:0] shift_left;

    // ------------------------------------------------------------------------
    // Adder
    // ------------------------------------------------------------------------
    // The subtract select comes from a register in front of X, because it
    // drives every bit of the addend ahead of the carry chain.
    assign addend   = subtract ? ~operand_b : operand_b;
    assign sum      = operand_a + addend + {31'd0, subtract};

    // ------------------------------------------------------------------------
    // Compare
    // ------------------------------------------------------------------------
    // The branch decision has its own comparator on the low 31 bits, so it
    // does not wait for the adder's sign bit.
    assign lower_less    = operand_a[30:0] < operand_b[30:0];
    assign less_unsigned = (operand_a[31] == operand_b[31]) ? lower_less : operand_b[31];
    assign less_signed   = (operand_a[31] == operand_b[31]) ? lower_less : operand_a[31];
    assign equal         = operand_a == operand_b;

    // ------------------------------------------------------------------------
    // Shifter
    // ------------------------------------------------------------------------
    // One right shifter serves all three shifts, with the operand and the
    // result bit-reversed for a left shift.
    assign shift_left_select = funct3 == 3'b001;

    always_comb begin
        for (int i = 0; i < 32; i++) begin
            shift_source[i] = shift_left_select ? operand_a[31 - i] : operand_a[i];
        end
    end

    assign shift_fill  = alternate && operand_a[31];
    assign shift_right = 32'({{32{shift_fill}}, shift_source} >> operand_b[4:0]);

    always_comb begin
        for (int i = 0; i < 32; i++) begin
            shift_left[i] = shift_right[31 - i];
        end
    end

    // ------------------------------------------------------------------------
    // Result select
    // ------------------------------------------------------------------------
    // Loads, stores, LUI, AUIPC and the JALR target all take the sum.
    always_comb begin
        if (link_select) begin
            result = link;
        end else if (!arithmetic) begin
            result = sum;
        end else begin
            case (funct3)
                3'b000:  result = sum;
                3'b001:  result = shift_left;
                3'b010:  result = {31'd0, less_signed};
                3'b011:  result = {31'd0, less_unsigned};
                3'b100:  result = operand_a ^ operand_b;
                3'b101:  result = shift_right;
                3'b110:  result = operand_a | operand_b;
                default: result = operand_a & operand_b;
            endcase
        end
    end

endmodule
