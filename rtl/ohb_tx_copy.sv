// ----------------------------------------------------------------------------
// ohb_tx_copy.sv : transmit buffer port B and half copy
// ----------------------------------------------------------------------------
module ohb_tx_copy (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        base_rst_n,
    input  logic        pulse_rst_n,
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
    output logic [31:0] capture
);

    localparam logic [4:0] LAST_WORD = 5'd26;

    typedef enum logic [1:0] {
        C_IDLE,
        C_WAIT,
        C_READ,
        C_WRITE
    } copy_t;

    copy_t       state;
    logic        pulse_live;
    logic        running;
    logic        moved_flip;
    logic        destination;
    logic        half_moved;
    logic [4:0]  word;
    logic [26:0] current;
    logic        read_issued;
    logic        store_now;
    logic        copy_read;
    logic        copy_write;
    logic        word_current;

    assign store_now    = store_valid && !bist_active;
    assign half_moved   = (write_half != destination);
    assign moved_flip   = half_moved && (flip || !running);
    assign word_current = current[word];
    assign copy_read    = (state == C_READ) && !store_now && !word_current;
    assign copy_write   = (state == C_WRITE) && !store_now && !word_current && !read_issued;

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------
    // Between copies only a flip, a move of the write half, a store or BIST
    // can change a register.
    logic copy_enable;
    logic copy_clk;

    assign copy_enable = flip || half_moved || store_valid || bist_active || state != C_IDLE || read_issued
                      || (pulse_live && !running);

    tohp_clock_gate u_copy_gate (
        .clk_in      (clk),
        .enable      (copy_enable),
        .test_enable (test_mode),
        .clk_out     (copy_clk)
    );

    // ------------------------------------------------------------------------
    // Current words of the write half
    // ------------------------------------------------------------------------
    // A set bit marks a word whose last store or copied value lies in the
    // destination half, a clear bit one that still lies in the other half.
    // The record and the destination are kept through a core reset, so a
    // copy cut short goes on from it. A flip inverts the record, also one
    // inside a core reset, because the halves swap roles. A transmit reset
    // or BIST moves the write half without a flip and leaves nothing to copy.
    //
    // The detector's pulse is held by its own reset (pulse_rst_n), which
    // ends some cycles after the core reset. From the core reset on, a move
    // of the write half is taken as a flip until running is set, one edge
    // after the pulse has left its reset, so a level change that falls
    // between the two ends is copied as a flip inside the core reset, and
    // a later one comes with its pulse. A transmit reset alone leaves
    // running set.
    always_ff @(posedge clk or negedge pulse_rst_n) begin
        if (!pulse_rst_n) begin
            pulse_live <= 1'b0;
        end else begin
            pulse_live <= 1'b1;
        end
    end

    always_ff @(posedge copy_clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
        end else if (pulse_live) begin
            running <= 1'b1;
        end
    end

    always_ff @(posedge copy_clk or negedge base_rst_n) begin
        if (!base_rst_n) begin
            destination <= 1'b1;
            current     <= '1;
        end else if (bist_active) begin
            destination <= write_half;
            current     <= '1;
        end else if (half_moved) begin
            destination <= write_half;
            current     <= moved_flip ? ~current : '1;
        end else if (store_now && (store_addr[7] == destination) && (store_addr[6:0] <= 7'(LAST_WORD))) begin
            current[store_addr[4:0]] <= 1'b1;
        end else if (copy_write) begin
            current[word] <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Copy sequence
    // ------------------------------------------------------------------------
    // The event that runs at the flip still writes the finished half, so the
    // copy starts once no event runs. After a core reset, and at each move
    // taken as a flip, the sequence starts again at word 0 and passes the
    // words already current.
    always_ff @(posedge copy_clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= C_WAIT;
            word        <= 5'd0;
            read_issued <= 1'b0;
        end else begin
            read_issued <= copy_read;

            if (bist_active) begin
                state <= C_IDLE;
            end else if (flip || moved_flip) begin
                state <= C_WAIT;
                word  <= 5'd0;
            end else begin
                case (state)
                    C_WAIT: begin
                        if (&current) begin
                            state <= C_IDLE;
                        end else if (!event_active) begin
                            state <= C_READ;
                        end
                    end

                    C_READ: begin
                        if (copy_read) begin
                            state <= C_WRITE;
                        end else if (word_current) begin
                            state <= copy_t'((word == LAST_WORD) ? C_IDLE : C_READ);
                            word  <= word + 5'd1;
                        end
                    end

                    C_WRITE: begin
                        if (copy_write || word_current) begin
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
