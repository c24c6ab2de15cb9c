// ----------------------------------------------------------------------------
// rx_path_parity.sv : B3 check over twelve byte-interleaved slots
// ----------------------------------------------------------------------------
module rx_path_parity (
    input  logic [3:0]  slot,
    input  logic [11:0] slot_clk,
    input  logic        rst_n,

    // byte at the head slot
    input  logic [7:0]  data,
    input  logic        clear,
    input  logic        vc,
    input  logic        boundary,
    input  logic        jump,
    input  logic        check,
    input  logic        concatenated,

    // B3 result of the head byte
    output logic        b3_check,
    output logic [3:0]  b3_errors
);

    // The slot steps once per byte, so the head slot is always the slot of
    // the current byte (column modulo 12), and each slot is clocked only
    // while it is the head. An AU-4 channel spreads its parity over three
    // slots, the head and the two that follow it 4 and 8 bytes later.
    localparam int SLOTS = 12;

    logic [7:0] running        [SLOTS];
    logic [7:0] previous       [SLOTS];
    logic       started        [SLOTS];
    logic       previous_valid [SLOTS];
    logic [3:0] slot_plus_4;
    logic [3:0] slot_plus_8;

    logic [7:0] head_running;
    logic [7:0] head_previous;
    logic       head_started;
    logic       head_previous_valid;
    logic [7:0] previous_sum;
    logic       previous_ready;

    always_comb begin
        head_running        = running[slot];
        head_previous       = previous[slot];
        head_started        = started[slot];
        head_previous_valid = previous_valid[slot];

        if (clear) begin
            head_started        = 1'b0;
            head_previous_valid = 1'b0;
        end else if (vc && boundary) begin
            head_previous       = running[slot];
            head_previous_valid = started[slot] && !jump;
            head_started        = 1'b1;
            head_running        = data;
        end else if (vc) begin
            head_running        = running[slot] ^ data;
        end
    end

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
        logic [7:0] slot_running;
        logic [7:0] slot_previous;
        logic       slot_started;
        logic       slot_previous_valid;

        always_ff @(posedge slot_clk[s] or negedge rst_n) begin
            if (!rst_n) begin
                slot_running        <= '0;
                slot_previous       <= '0;
                slot_started        <= 1'b0;
                slot_previous_valid <= 1'b0;
            end else begin
                slot_running        <= head_running;
                slot_previous       <= head_previous;
                slot_started        <= head_started;
                slot_previous_valid <= head_previous_valid;
            end
        end

        assign running[s]        = slot_running;
        assign previous[s]       = slot_previous;
        assign started[s]        = slot_started;
        assign previous_valid[s] = slot_previous_valid;
    end

    // ------------------------------------------------------------------------
    // B3 compare
    // ------------------------------------------------------------------------

    assign slot_plus_4 = (slot >= 4'd8) ? slot - 4'd8 : slot + 4'd4;
    assign slot_plus_8 = (slot >= 4'd4) ? slot - 4'd4 : slot + 4'd8;

    always_comb begin
        if (concatenated) begin
            previous_sum   = previous[slot] ^ previous[slot_plus_4] ^ previous[slot_plus_8];
            previous_ready = previous_valid[slot] && previous_valid[slot_plus_4] && previous_valid[slot_plus_8];
        end else begin
            previous_sum   = previous[slot];
            previous_ready = previous_valid[slot];
        end
    end

    always_comb begin
        b3_errors = '0;
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            b3_errors = b3_errors + {3'd0, data[bit_index] ^ previous_sum[bit_index]};
        end
    end

    assign b3_check = check && previous_ready;

endmodule
