// ----------------------------------------------------------------------------
// rx_path_parity.sv : B3 check over twelve byte-interleaved slots
// ----------------------------------------------------------------------------
module rx_path_parity (
    input  logic       clk,
    input  logic       rst_n,

    // byte at the head slot
    input  logic [7:0] data,
    input  logic       clear,
    input  logic       vc,
    input  logic       boundary,
    input  logic       jump,
    input  logic       check,
    input  logic       concatenated,

    // B3 result of the head byte
    output logic       b3_check,
    output logic [3:0] b3_errors
);

    // The ring turns once per byte, so slot 0 is always the slot of the
    // current byte (column modulo 12). An AU-4 channel spreads its parity
    // over three slots, slot 0 and the two that follow it 4 and 8 bytes later.
    logic [7:0] running        [12];
    logic [7:0] previous       [12];
    logic       started        [12];
    logic       previous_valid [12];

    logic [7:0] head_running;
    logic [7:0] head_previous;
    logic       head_started;
    logic       head_previous_valid;
    logic [7:0] previous_sum;
    logic       previous_ready;

    always_comb begin
        head_running        = running[0];
        head_previous       = previous[0];
        head_started        = started[0];
        head_previous_valid = previous_valid[0];

        if (clear) begin
            head_started        = 1'b0;
            head_previous_valid = 1'b0;
        end else if (vc && boundary) begin
            head_previous       = running[0];
            head_previous_valid = started[0] && !jump;
            head_started        = 1'b1;
            head_running        = data;
        end else if (vc) begin
            head_running        = running[0] ^ data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int index = 0; index < 12; index++) begin
                running[index]        <= '0;
                previous[index]       <= '0;
                started[index]        <= 1'b0;
                previous_valid[index] <= 1'b0;
            end
        end else begin
            for (int index = 0; index < 11; index++) begin
                running[index]        <= running[index + 1];
                previous[index]       <= previous[index + 1];
                started[index]        <= started[index + 1];
                previous_valid[index] <= previous_valid[index + 1];
            end
            running[11]        <= head_running;
            previous[11]       <= head_previous;
            started[11]        <= head_started;
            previous_valid[11] <= head_previous_valid;
        end
    end

    // ------------------------------------------------------------------------
    // B3 compare
    // ------------------------------------------------------------------------

    always_comb begin
        if (concatenated) begin
            previous_sum   = previous[0] ^ previous[4] ^ previous[8];
            previous_ready = previous_valid[0] && previous_valid[4] && previous_valid[8];
        end else begin
            previous_sum   = previous[0];
            previous_ready = previous_valid[0];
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
