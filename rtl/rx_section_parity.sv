// ----------------------------------------------------------------------------
// rx_section_parity.sv : B1 and B2 checks per frame
// ----------------------------------------------------------------------------
module rx_section_parity (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    // line byte before descrambling
    input  logic [7:0]  aligned_byte,
    input  logic        aligned_start,

    // descrambled byte
    input  logic [7:0]  line_data,
    input  logic [3:0]  line_row,
    input  logic [10:0] line_column,

    // bits in error, held for a frame
    output logic [3:0]  b1_errors,
    output logic [6:0]  b2_errors
);

    localparam logic [10:0] TOH_COLUMNS = 11'd36;
    localparam logic [10:0] B2_BYTES    = 11'd12;
    localparam logic [3:0]  B1_ROW      = 4'd1;
    localparam logic [3:0]  B2_ROW      = 4'd4;
    localparam logic [3:0]  MSOH_ROW    = 4'd3;
    localparam int          SLOTS       = 12;
    localparam logic [3:0]  LAST_SLOT   = 4'd11;

    function automatic logic [3:0] bit_count(input logic [7:0] value);
        logic [3:0] result;
        result = '0;
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            result = result + {3'd0, value[bit_index]};
        end
        return result;
    endfunction

    // ------------------------------------------------------------------------
    // B1
    // ------------------------------------------------------------------------

    logic [7:0] b1_running;
    logic [7:0] b1_expected;
    logic [7:0] b1_difference;
    logic       b1_check;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            b1_running <= '0;
        end else if (aligned_start) begin
            b1_running <= aligned_byte;
        end else begin
            b1_running <= b1_running ^ aligned_byte;
        end
    end

    // loaded once a frame
    regs_bank #(
        .WIDTH (8)
    ) u_b1_expected (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .enable    (aligned_start),
        .data_in   (b1_running),
        .data_out  (b1_expected)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            b1_difference <= '0;
            b1_check      <= 1'b0;
            b1_errors     <= '0;
        end else begin
            b1_difference <= line_data ^ b1_expected;
            b1_check      <= (line_row == B1_ROW) && (line_column == 11'd0);

            if (b1_check) begin
                b1_errors <= bit_count(b1_difference);
            end
        end
    end

    // ------------------------------------------------------------------------
    // B2
    // ------------------------------------------------------------------------

    // The slot counts from reset, one step a byte, so the head slot always
    // holds the byte lane (column modulo 12) of the current byte. A row is a
    // multiple of 12 bytes. Each slot is clocked in one byte of twelve.
    logic [3:0] slot;
    logic [7:0] b2_running  [SLOTS];
    logic [7:0] b2_expected [SLOTS];
    logic [7:0] b2_running_next;
    logic [7:0] b2_expected_next;
    logic       b2_fill;
    logic [7:0] b2_term;
    logic [7:0] b2_difference;
    logic       b2_check;
    logic       b2_first;
    logic       b2_last;
    logic [6:0] b2_sum;
    logic [6:0] b2_total;

    assign b2_fill = (line_row == 4'd0) && (line_column < B2_BYTES);
    assign b2_term = (line_row < MSOH_ROW && line_column < TOH_COLUMNS) ? 8'h00 : line_data;

    assign b2_running_next  = b2_fill ? b2_term : b2_running[slot] ^ b2_term;
    assign b2_expected_next = b2_fill ? b2_running[slot] : b2_expected[slot];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot <= '0;
        end else begin
            slot <= (slot == LAST_SLOT) ? '0 : slot + 4'd1;
        end
    end

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
        logic [15:0] current;

        regs_bank #(
            .WIDTH (16)
        ) u_slot (
            .clk       (clk),
            .rst_n     (rst_n),
            .test_mode (test_mode),
            .enable    (slot == 4'(s)),
            .data_in   ({b2_running_next, b2_expected_next}),
            .data_out  (current)
        );

        assign b2_running[s]  = current[15:8];
        assign b2_expected[s] = current[7:0];
    end

    assign b2_total = b2_sum + {3'd0, bit_count(b2_difference)};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            b2_difference <= '0;
            b2_check      <= 1'b0;
            b2_first      <= 1'b0;
            b2_last       <= 1'b0;
            b2_sum        <= '0;
            b2_errors     <= '0;
        end else begin
            b2_difference <= line_data ^ b2_expected[slot];
            b2_check      <= (line_row == B2_ROW) && (line_column < B2_BYTES);
            b2_first      <= (line_column == 11'd0);
            b2_last       <= (line_column == B2_BYTES - 11'd1);

            if (b2_check) begin
                b2_sum <= b2_first ? {3'd0, bit_count(b2_difference)} : b2_total;
                if (b2_last) begin
                    b2_errors <= b2_total;
                end
            end
        end
    end

endmodule
