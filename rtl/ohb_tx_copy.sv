// ----------------------------------------------------------------------------
// ohb_tx_copy.sv : transmit buffer port B and half copy
// ----------------------------------------------------------------------------
module ohb_tx_copy (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        bist_active,

    // transmit half switch
    input  logic        flip,
    input  logic        write_half,
    input  logic        event_active,

    // processor stores
    input  logic        store_valid,
    input  logic [7:0]  store_addr,
    input  logic [31:0] store_data,

    // ohb_tx port B
    output logic        b_men,
    output logic        b_wen,
    output logic        b_ren,
    output logic [7:0]  b_addr,
    output logic [31:0] b_din,
    input  logic [31:0] b_dout,
    output logic [31:0] capture,
    output logic        copying
);

    localparam logic [4:0] LAST_WORD = 5'd26;

    typedef enum logic [1:0] {
        C_IDLE,
        C_WAIT,
        C_READ,
        C_WRITE
    } copy_t;

    copy_t       state;
    logic        destination;
    logic [4:0]  word;
    logic [26:0] stored;
    logic        read_issued;
    logic        store_now;
    logic        copy_read;
    logic        copy_write;
    logic        word_stored;

    assign store_now   = store_valid && !bist_active;
    assign word_stored = stored[word];
    assign copy_read   = (state == C_READ) && !store_now && !word_stored;
    assign copy_write  = (state == C_WRITE) && !store_now && !word_stored && !read_issued;

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------
    // Between copies only a flip, a store or BIST can change a register.
    logic copy_enable;
    logic copy_clk;

    assign copy_enable = flip || store_valid || bist_active || state != C_IDLE || read_issued;
    assign copying     = (state != C_IDLE);

    tohp_clock_gate u_copy_gate (
        .clk_in      (clk),
        .enable      (copy_enable),
        .test_enable (test_mode),
        .clk_out     (copy_clk)
    );

    // ------------------------------------------------------------------------
    // Stores since the flip
    // ------------------------------------------------------------------------
    // A word that an event stored into the new half is newer than the
    // finished half, so the copy skips it, even after reading it.
    always_ff @(posedge copy_clk or negedge rst_n) begin
        if (!rst_n) begin
            stored <= 27'd0;
        end else if (flip) begin
            stored <= 27'd0;
        end else if (store_now && (store_addr[7] == destination) && (store_addr[6:0] <= 7'(LAST_WORD))) begin
            stored[store_addr[4:0]] <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Copy sequence
    // ------------------------------------------------------------------------
    // The event that runs at the flip still writes the finished half, so the
    // copy starts once no event runs.
    always_ff @(posedge copy_clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= C_IDLE;
            destination <= 1'b0;
            word        <= 5'd0;
            read_issued <= 1'b0;
        end else begin
            read_issued <= copy_read;

            if (bist_active) begin
                state <= C_IDLE;
            end else if (flip) begin
                state       <= C_WAIT;
                destination <= write_half;
                word        <= 5'd0;
            end else begin
                case (state)
                    C_WAIT: begin
                        if (!event_active) begin
                            state <= C_READ;
                        end
                    end

                    C_READ: begin
                        if (copy_read) begin
                            state <= C_WRITE;
                        end else if (word_stored) begin
                            state <= copy_t'((word == LAST_WORD) ? C_IDLE : C_READ);
                            word  <= word + 5'd1;
                        end
                    end

                    C_WRITE: begin
                        if (copy_write || word_stored) begin
                            state <= copy_t'((word == LAST_WORD) ? C_IDLE : C_READ);
                            word  <= word + 5'd1;
                        end
                    end

                    default: begin
                        state <= C_IDLE;
                    end
                endcase
            end
        end
    end

    // ------------------------------------------------------------------------
    // Port B
    // ------------------------------------------------------------------------
    always_comb begin
        b_men  = store_now || copy_read || copy_write;
        b_wen  = store_now || copy_write;
        b_ren  = copy_read;
        b_addr = store_now ? store_addr : {(copy_read ? !destination : destination), 2'd0, word};
        b_din  = store_now ? store_data : capture;
    end

    // read data register, also the BIST capture of port B
    always_ff @(posedge copy_clk or negedge rst_n) begin
        if (!rst_n) begin
            capture <= 32'd0;
        end else if (read_issued || bist_active) begin
            capture <= b_dout;
        end
    end

endmodule
