// ----------------------------------------------------------------------------
// cpu_operand_merge.sv : register read bypass at the end of R
// ----------------------------------------------------------------------------
module cpu_operand_merge (
    input  logic [4:0]  source,

    // writers younger than the register file read, youngest first
    input  logic        execute_writes,
    input  logic [4:0]  execute_rd,
    input  logic        memory_writes,
    input  logic [4:0]  memory_rd,
    input  logic [31:0] memory_value,
    input  logic        writeback_writes,
    input  logic [4:0]  writeback_rd,
    input  logic [31:0] writeback_value,
    input  logic        hold_writes,
    input  logic [4:0]  hold_rd,
    input  logic [31:0] hold_value,

    output logic        from_previous,
    output logic        replace,
    output logic [31:0] value
);

    logic hit_execute;
    logic hit_memory;
    logic hit_writeback;
    logic hit_hold;

    assign hit_execute   = execute_writes && (execute_rd == source);
    assign hit_memory    = memory_writes && (memory_rd == source);
    assign hit_writeback = writeback_writes && (writeback_rd == source);
    assign hit_hold      = hold_writes && (hold_rd == source);

    // x0 comes from the merge as well, because its register file word is never written
    always_comb begin
        from_previous = 1'b0;
        replace       = 1'b1;
        value         = 32'd0;

        if (source == 5'd0) begin
            value = 32'd0;
        end else if (hit_execute) begin
            from_previous = 1'b1;
        end else if (hit_memory) begin
            value = memory_value;
        end else if (hit_writeback) begin
            value = writeback_value;
        end else if (hit_hold) begin
            value = hold_value;
        end else begin
            replace = 1'b0;
        end
    end

endmodule
