// ----------------------------------------------------------------------------
// cpu_decode.sv : RV32I instruction decoder
// ----------------------------------------------------------------------------
module cpu_decode (
    input  logic [31:0] instruction,

    // register fields
    output logic [4:0]  rs1,
    output logic [4:0]  rs2,
    output logic [4:0]  rd,
    output logic        uses_rs1,
    output logic        uses_rs2,
    output logic        writes_rd,

    // instruction class
    output logic        is_load,
    output logic        is_store,
    output logic        is_branch,
    output logic        is_jal,
    output logic        is_jalr,
    output logic        is_auipc,
    output logic        is_ecall,
    output logic        is_ebreak,
    output logic        is_illegal,

    // operands and function
    output logic        operand_a_constant,
    output logic        operand_b_immediate,
    output logic [31:0] immediate,
    output logic [2:0]  funct3,
    output logic        arithmetic,
    output logic        alternate
);

    localparam logic [6:0] OPCODE_LOAD     = 7'b0000011;
    localparam logic [6:0] OPCODE_MISC_MEM = 7'b0001111;
    localparam logic [6:0] OPCODE_OP_IMM   = 7'b0010011;
    localparam logic [6:0] OPCODE_AUIPC    = 7'b0010111;
    localparam logic [6:0] OPCODE_STORE    = 7'b0100011;
    localparam logic [6:0] OPCODE_OP       = 7'b0110011;
    localparam logic [6:0] OPCODE_LUI      = 7'b0110111;
    localparam logic [6:0] OPCODE_BRANCH   = 7'b1100011;
    localparam logic [6:0] OPCODE_JALR     = 7'b1100111;
    localparam logic [6:0] OPCODE_JAL      = 7'b1101111;
    localparam logic [6:0] OPCODE_SYSTEM   = 7'b1110011;

    localparam logic [31:0] WORD_ECALL  = 32'h0000_0073;
    localparam logic [31:0] WORD_EBREAK = 32'h0010_0073;

    logic [6:0]  opcode;
    logic [6:0]  funct7;
    logic        funct7_zero;
    logic        funct7_alternate;
    logic [31:0] immediate_i;
    logic [31:0] immediate_s;
    logic [31:0] immediate_b;
    logic [31:0] immediate_u;
    logic [31:0] immediate_j;
    logic        class_op;
    logic        legal;
    logic        has_rd;

    // ------------------------------------------------------------------------
    // Fields
    // ------------------------------------------------------------------------
    assign opcode           = instruction[6:0];
    assign rd               = instruction[11:7];
    assign funct3           = instruction[14:12];
    assign rs1              = instruction[19:15];
    assign rs2              = instruction[24:20];
    assign funct7           = instruction[31:25];
    assign funct7_zero      = funct7 == 7'b0000000;
    assign funct7_alternate = funct7 == 7'b0100000;

    assign immediate_i = {{20{instruction[31]}}, instruction[31:20]};
    assign immediate_s = {{20{instruction[31]}}, instruction[31:25], instruction[11:7]};
    assign immediate_b = {{19{instruction[31]}}, instruction[31], instruction[7], instruction[30:25], instruction[11:8], 1'b0};
    assign immediate_u = {instruction[31:12], 12'd0};
    assign immediate_j = {{11{instruction[31]}}, instruction[31], instruction[19:12], instruction[20], instruction[30:21], 1'b0};

    // ------------------------------------------------------------------------
    // Legality and class
    // ------------------------------------------------------------------------
    always_comb begin
        legal               = 1'b0;
        has_rd              = 1'b0;
        uses_rs1            = 1'b0;
        uses_rs2            = 1'b0;
        is_load             = 1'b0;
        is_store            = 1'b0;
        is_branch           = 1'b0;
        is_jal              = 1'b0;
        is_jalr             = 1'b0;
        is_auipc            = 1'b0;
        is_ecall            = 1'b0;
        is_ebreak           = 1'b0;
        class_op            = 1'b0;
        arithmetic          = 1'b0;
        operand_a_constant  = 1'b0;
        operand_b_immediate = 1'b0;
        immediate           = 32'd0;

        case (opcode)
            OPCODE_LUI: begin
                legal               = 1'b1;
                has_rd              = 1'b1;
                operand_a_constant  = 1'b1;
                operand_b_immediate = 1'b1;
                immediate           = immediate_u;
            end

            OPCODE_AUIPC: begin
                legal               = 1'b1;
                has_rd              = 1'b1;
                is_auipc            = 1'b1;
                operand_a_constant  = 1'b1;
                operand_b_immediate = 1'b1;
                immediate           = immediate_u;
            end

            OPCODE_JAL: begin
                legal     = 1'b1;
                has_rd    = 1'b1;
                is_jal    = 1'b1;
                immediate = immediate_j;
            end

            OPCODE_JALR: begin
                legal               = funct3 == 3'b000;
                has_rd              = 1'b1;
                uses_rs1            = 1'b1;
                is_jalr             = 1'b1;
                operand_b_immediate = 1'b1;
                immediate           = immediate_i;
            end

            OPCODE_BRANCH: begin
                legal     = funct3[2:1] != 2'b01;
                uses_rs1  = 1'b1;
                uses_rs2  = 1'b1;
                is_branch = 1'b1;
                immediate = immediate_b;
            end

            OPCODE_LOAD: begin
                legal               = (funct3 == 3'b000) || (funct3 == 3'b001) || (funct3 == 3'b010)
                                   || (funct3 == 3'b100) || (funct3 == 3'b101);
                has_rd              = 1'b1;
                uses_rs1            = 1'b1;
                is_load             = 1'b1;
                operand_b_immediate = 1'b1;
                immediate           = immediate_i;
            end

            OPCODE_STORE: begin
                legal               = !funct3[2] && (funct3[1:0] != 2'b11);
                uses_rs1            = 1'b1;
                uses_rs2            = 1'b1;
                is_store            = 1'b1;
                operand_b_immediate = 1'b1;
                immediate           = immediate_s;
            end

            OPCODE_OP_IMM: begin
                legal               = (funct3 == 3'b001) ? funct7_zero
                                    : (funct3 == 3'b101) ? (funct7_zero || funct7_alternate)
                                    : 1'b1;
                has_rd              = 1'b1;
                uses_rs1            = 1'b1;
                arithmetic          = 1'b1;
                operand_b_immediate = 1'b1;
                immediate           = immediate_i;
            end

            OPCODE_OP: begin
                legal    = funct7_zero || (funct7_alternate && (funct3 == 3'b000 || funct3 == 3'b101));
                has_rd   = 1'b1;
                uses_rs1 = 1'b1;
                uses_rs2   = 1'b1;
                class_op   = 1'b1;
                arithmetic = 1'b1;
            end

            // FENCE orders nothing in this single-issue core, so it runs as a no-operation
            OPCODE_MISC_MEM: begin
                legal = funct3 == 3'b000;
            end

            OPCODE_SYSTEM: begin
                is_ecall  = instruction == WORD_ECALL;
                is_ebreak = instruction == WORD_EBREAK;
                legal     = is_ecall || is_ebreak;
            end

            default: begin
                legal = 1'b0;
            end
        endcase
    end

    assign is_illegal = !legal;
    assign writes_rd  = legal && has_rd && (rd != 5'd0);

    // ------------------------------------------------------------------------
    // ALU function
    // ------------------------------------------------------------------------
    // SUB and SRA, or SRAI, whose immediate carries the same bit
    assign alternate = funct7[5] && (class_op || (funct3 == 3'b101));

endmodule
