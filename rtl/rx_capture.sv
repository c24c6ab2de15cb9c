// ----------------------------------------------------------------------------
// rx_capture.sv : overhead and frame status into ohb_rx
// ----------------------------------------------------------------------------
module rx_capture (
    input  logic             rx_clk,
    input  logic             rst_n,
    input  logic             test_mode,

    // line configuration
    input  logic [3:0]       cfg_au4,
    input  logic [11:0]      cfg_enable,

    // overhead bytes
    input  logic [7:0]       drop_data,
    input  logic             path_valid,
    input  logic             path_frame_start,
    input  logic             path_toh,
    input  logic [4:0]       path_toh_word,
    input  logic [1:0]       path_toh_lane,
    input  logic             path_poh,
    input  logic [3:0]       path_channel,
    input  logic [3:0]       path_poh_row,
    input  logic             path_b3_check,
    input  logic [3:0]       path_b3_errors,

    // frame status
    input  logic [3:0]       b1_errors,
    input  logic [6:0]       b2_errors,
    output logic [3:0]       status_channel,
    input  logic [14:0]      status_pointer,

    // ohb_rx port A
    output logic             a_men,
    output logic             a_wen,
    output logic             a_ren,
    output logic [7:0]       a_addr,
    output logic [31:0]      a_din,
    output logic [31:0]      a_bm,

    output logic             frame_toggle
);

    localparam logic [6:0] POH_BASE          = 7'd32;
    localparam logic [6:0] B1_WORD           = 7'd96;
    localparam logic [6:0] B2_WORD           = 7'd97;
    localparam logic [6:0] B3_BASE           = 7'd98;
    localparam logic [6:0] POINTER_BASE      = 7'd110;
    localparam logic [6:0] FRAME_STATUS_WORD = 7'd122;
    localparam logic [6:0] FRAME_NUMBER_WORD = 7'd127;
    localparam logic [3:0] LAST_ENTRY        = 4'd11;

    typedef enum logic [2:0] {
        STEP_IDLE         = 3'd0,
        STEP_B1           = 3'd1,
        STEP_B2           = 3'd2,
        STEP_FRAME_STATUS = 3'd3,
        STEP_B3           = 3'd4,
        STEP_J1_COUNT     = 3'd5,
        STEP_POINTER      = 3'd6,
        STEP_FRAME_NUMBER = 3'd7
    } status_step_t;

    typedef struct packed {
        logic [1:0] j1_count;
        logic [4:0] b3_errors;
    } channel_count_t;

    function automatic logic [3:0] lane_enable(input logic [1:0] lane);
        logic [3:0] result;
        for (int index = 0; index < 4; index++) begin
            result[index] = (lane == 2'(index));
        end
        return result;
    endfunction

    function automatic logic [6:0] times_three(input logic [3:0] channel);
        return {2'd0, channel, 1'b0} + {3'd0, channel};
    endfunction

    // ------------------------------------------------------------------------
    // Frame tracking
    // ------------------------------------------------------------------------

    status_step_t status_step;
    logic         armed;
    logic         frame_armed;
    logic         status_pending;
    logic         oof_seen;
    logic         oof_seen_last;
    logic [31:0]  frame_number;
    logic         stream_half;
    logic         capture_clk;

    // The byte that starts a frame already belongs to the new frame, whose
    // writes go to the other half while the old frame's status is written.
    assign frame_armed    = path_frame_start ? path_valid : armed;
    assign status_pending = path_frame_start ? armed : (status_step != STEP_IDLE);
    assign stream_half    = frame_number[0] ^ status_pending;

    always_ff @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            armed         <= 1'b0;
            oof_seen      <= 1'b0;
            oof_seen_last <= 1'b0;
        end else if (path_frame_start) begin
            armed         <= path_valid;
            oof_seen      <= 1'b0;
            oof_seen_last <= oof_seen;
        end else if (armed && !path_valid) begin
            oof_seen      <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // J1 and B3 counts per channel
    // ------------------------------------------------------------------------

    // The count ring turns once per byte, so its head is the slot of the
    // current byte's channel. For 12 bytes after a frame start it empties
    // into the chain, which the status steps then shift out. Outside captured
    // frames it runs empty.
    channel_count_t count_ring  [12];
    channel_count_t count_chain [12];
    channel_count_t count_base;
    channel_count_t count_next;
    channel_count_t chain_head;
    logic [3:0]     fill_count;
    logic           filling;
    logic           j1_event;
    logic           b3_event;
    logic [5:0]     b3_sum;
    logic           chain_shift;
    logic           chain_clk;

    assign filling    = path_frame_start || (fill_count != 4'd0);
    assign count_base = (filling || !frame_armed) ? '0 : count_ring[0];
    assign j1_event   = frame_armed && path_valid && path_poh && (path_poh_row == 4'd0);
    assign b3_event   = frame_armed && path_valid && path_b3_check;
    assign b3_sum     = {1'b0, count_base.b3_errors} + {2'd0, path_b3_errors};

    always_comb begin
        count_next = count_base;
        if (j1_event && count_base.j1_count != 2'd3) begin
            count_next.j1_count = count_base.j1_count + 2'd1;
        end
        if (b3_event) begin
            count_next.b3_errors = b3_sum[5] ? 5'h1F : b3_sum[4:0];
        end
    end

    always_ff @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_count <= '0;
            for (int index = 0; index < 12; index++) begin
                count_ring[index] <= '0;
            end
        end else begin
            if (path_frame_start) begin
                fill_count <= LAST_ENTRY;
            end else if (fill_count != 4'd0) begin
                fill_count <= fill_count - 4'd1;
            end

            for (int index = 0; index < 11; index++) begin
                count_ring[index] <= count_ring[index + 1];
            end
            count_ring[11] <= count_next;
        end
    end

    assign chain_head = count_chain[0];

    tohp_clock_gate u_chain_gate (
        .clk_in      (rx_clk),
        .enable      (chain_shift),
        .test_enable (test_mode),
        .clk_out     (chain_clk)
    );

    always_ff @(posedge chain_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int index = 0; index < 12; index++) begin
                count_chain[index] <= '0;
            end
        end else begin
            for (int index = 0; index < 11; index++) begin
                count_chain[index] <= count_chain[index + 1];
            end
            count_chain[11] <= count_ring[0];
        end
    end

    // ------------------------------------------------------------------------
    // Overhead byte writes
    // ------------------------------------------------------------------------

    logic       stream_write;
    logic       second_j1;
    logic [6:0] poh_address;
    logic [1:0] poh_lane;
    logic [6:0] stream_address;
    logic [1:0] stream_lane;

    assign stream_write = frame_armed && path_valid && (path_toh || path_poh);
    assign second_j1    = (path_poh_row == 4'd0) && (count_base.j1_count != 2'd0);

    always_comb begin
        if (second_j1) begin
            poh_address = POH_BASE + times_three(path_channel) + 7'd2;
            poh_lane    = 2'd2;
        end else begin
            poh_address = POH_BASE + times_three(path_channel) + {5'd0, path_poh_row[3:2]};
            poh_lane    = path_poh_row[1:0];
        end

        if (path_toh) begin
            stream_address = {2'd0, path_toh_word};
            stream_lane    = path_toh_lane;
        end else begin
            stream_address = poh_address;
            stream_lane    = poh_lane;
        end
    end

    // ------------------------------------------------------------------------
    // Path overhead in H3
    // ------------------------------------------------------------------------

    // A path overhead byte that a negative justification puts into H3 of
    // STM-1 #1 meets that byte's TOH capture. The TOH word is written first
    // and the path overhead write waits for the next byte without one. The
    // three H3 bytes of STM-1 #1 are the only such bytes, so three places
    // are enough.
    typedef struct packed {
        logic       half;
        logic [6:0] address;
        logic [1:0] lane;
        logic [7:0] data;
    } waiting_write_t;

    waiting_write_t waiting [3];
    logic [1:0]     waiting_count;
    logic           waiting_push;
    logic           waiting_write;

    assign waiting_push  = stream_write && path_toh && path_poh;
    assign waiting_write = !stream_write && (waiting_count != 2'd0);

    always_ff @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting_count <= '0;
            for (int index = 0; index < 3; index++) begin
                waiting[index] <= '0;
            end
        end else if (waiting_push) begin
            waiting[waiting_count] <= {stream_half, poh_address, poh_lane, drop_data};
            waiting_count          <= waiting_count + 2'd1;
        end else if (waiting_write) begin
            waiting[0]    <= waiting[1];
            waiting[1]    <= waiting[2];
            waiting_count <= waiting_count - 2'd1;
        end
    end

    always @(posedge rx_clk) begin
        if (waiting_push) begin
            assert (waiting_count != 2'd3)
                else $error("rx_capture: path overhead write lost behind H3");
        end
    end

    // ------------------------------------------------------------------------
    // Frame status steps
    // ------------------------------------------------------------------------

    logic [3:0]  entry;
    logic [3:0]  entry_channel;
    logic        entry_enabled;
    logic        status_write;
    logic [6:0]  status_address;
    logic [31:0] status_data;
    logic [3:0]  status_lanes;
    logic        frame_done;
    logic        toggle_due;

    // Chain entry e holds byte lane e of a row: STM-1 e mod 4, AU-3 e / 4.
    assign entry_channel  = {1'b0, entry[1:0], 1'b0} + {2'd0, entry[1:0]} + {2'd0, entry[3:2]};
    assign entry_enabled  = cfg_enable[entry_channel] && (!cfg_au4[entry[1:0]] || entry[3:2] == 2'd0);
    assign status_channel = entry_channel;
    assign status_write   = (status_step != STEP_IDLE) && !filling && !stream_write && !waiting_write;
    assign chain_shift    = filling || (status_write && status_step == STEP_POINTER);

    always_comb begin
        status_lanes = 4'hF;
        case (status_step)
            STEP_B1: begin
                status_address = B1_WORD;
                status_data    = {28'd0, b1_errors};
            end
            STEP_B2: begin
                status_address = B2_WORD;
                status_data    = {25'd0, b2_errors};
            end
            STEP_FRAME_STATUS: begin
                status_address = FRAME_STATUS_WORD;
                status_data    = {16'd0, frame_number[7:0], 7'd0, oof_seen_last};
            end
            STEP_B3: begin
                status_address = B3_BASE + {3'd0, entry_channel};
                status_data    = {27'd0, chain_head.b3_errors};
            end
            STEP_J1_COUNT: begin
                status_address = POH_BASE + times_three(entry_channel) + 7'd2;
                status_data    = {4{6'd0, chain_head.j1_count}};
                status_lanes   = lane_enable(2'd1);
            end
            STEP_POINTER: begin
                status_address = POINTER_BASE + {3'd0, entry_channel};
                status_data    = {12'd0, frame_number[3:0], entry_enabled, status_pointer};
            end
            default: begin
                status_address = FRAME_NUMBER_WORD;
                status_data    = frame_number;
            end
        endcase
    end

    always_ff @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            status_step  <= STEP_IDLE;
            entry        <= '0;
            frame_number <= '0;
            frame_done   <= 1'b0;
            toggle_due   <= 1'b0;
            frame_toggle <= 1'b0;
        end else begin
            frame_done <= 1'b0;
            toggle_due <= frame_done;

            if (toggle_due) begin
                frame_toggle <= !frame_toggle;
            end

            if (path_frame_start && armed) begin
                status_step <= STEP_B1;
                entry       <= '0;
            end else if (status_write) begin
                case (status_step)
                    STEP_B1:           status_step <= STEP_B2;
                    STEP_B2:           status_step <= STEP_FRAME_STATUS;
                    STEP_FRAME_STATUS: status_step <= STEP_B3;
                    STEP_B3:           status_step <= STEP_J1_COUNT;
                    STEP_J1_COUNT:     status_step <= STEP_POINTER;
                    STEP_POINTER: begin
                        if (entry == LAST_ENTRY) begin
                            status_step <= STEP_FRAME_NUMBER;
                        end else begin
                            status_step <= STEP_B3;
                            entry       <= entry + 4'd1;
                        end
                    end
                    default: begin
                        status_step  <= STEP_IDLE;
                        frame_number <= frame_number + 32'd1;
                        frame_done   <= 1'b1;
                    end
                endcase
            end
        end
    end

    // The status steps take well under a frame, so a new frame start never
    // finds them still running.
    always @(posedge rx_clk) begin
        if (path_frame_start) begin
            assert (status_step == STEP_IDLE)
                else $error("rx_capture: frame start during the status steps");
        end
    end

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    // Outside captured frames the registers hold still once the status steps
    // have ended and the count ring has run empty.
    logic ring_loaded;
    logic capture_enable;

    always_comb begin
        ring_loaded = 1'b0;
        for (int index = 0; index < 12; index++) begin
            ring_loaded = ring_loaded || (count_ring[index] != '0);
        end
    end

    assign capture_enable = path_frame_start || armed || filling || ring_loaded
                         || (status_step != STEP_IDLE) || frame_done || toggle_due || a_men
                         || (waiting_count != 2'd0);

    tohp_clock_gate u_capture_gate (
        .clk_in      (rx_clk),
        .enable      (capture_enable),
        .test_enable (test_mode),
        .clk_out     (capture_clk)
    );

    // ------------------------------------------------------------------------
    // Port A
    // ------------------------------------------------------------------------

    logic [3:0] write_lanes;

    always_ff @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            a_men       <= 1'b0;
            a_wen       <= 1'b0;
            a_addr      <= '0;
            a_din       <= '0;
            write_lanes <= '0;
        end else begin
            a_men <= stream_write || waiting_write || status_write;
            a_wen <= stream_write || waiting_write || status_write;

            if (stream_write) begin
                a_addr      <= {stream_half, stream_address};
                a_din       <= {4{drop_data}};
                write_lanes <= lane_enable(stream_lane);
            end else if (waiting_write) begin
                a_addr      <= waiting[0][17:10];
                a_din       <= {4{waiting[0][7:0]}};
                write_lanes <= lane_enable(waiting[0][9:8]);
            end else if (status_write) begin
                a_addr      <= {frame_number[0], status_address};
                a_din       <= status_data;
                write_lanes <= status_lanes;
            end
        end
    end

    always_comb begin
        for (int index = 0; index < 4; index++) begin
            a_bm[index * 8 +: 8] = {8{write_lanes[index]}};
        end
    end

    assign a_ren = 1'b0;

endmodule
