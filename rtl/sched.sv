// ----------------------------------------------------------------------------
// sched.sv : event table, slot timer and frame flywheel
// ----------------------------------------------------------------------------
module sched #(
    parameter int SCHED_ENTRIES = 96
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        table_rst_n,
    input  logic        test_mode,

    // frame and control
    input  logic        frame_pulse,
    input  logic        enable,
    input  logic        hold,

    // host port
    input  logic        table_req,
    input  logic        table_write,
    input  logic [6:0]  table_addr,
    input  logic [21:0] table_wdata,
    output logic        table_ack,
    output logic [21:0] table_rdata,

    // processor read port
    input  logic        io_read,
    input  logic [6:0]  io_index,
    output logic [21:0] io_rdata,

    // event release
    output logic        start,
    output logic [9:0]  start_pc,
    output logic [2:0]  start_context,
    output logic [7:0]  start_argument,
    output logic [6:0]  start_index,
    output logic        stop,
    output logic        event_window,

    // frame events
    output logic        frame_start,
    output logic        entry_skipped
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------
    localparam int SLOT_CYCLES     = 14400 / SCHED_ENTRIES;
    localparam int FLYWHEEL_CYCLES = 15000;
    localparam int LATE_CYCLES     = 15016;
    localparam int INDEX_WIDTH     = $clog2(SCHED_ENTRIES + 1);
    localparam int SLOT_WIDTH      = $clog2(SLOT_CYCLES);
    localparam int FRAME_WIDTH     = $clog2(LATE_CYCLES);
    localparam int SELECT_WIDTH    = 7;
    localparam int LEAVES          = 1 << SELECT_WIDTH;
    localparam int LOW_WIDTH       = 4;
    localparam int LOW_LINES       = 1 << LOW_WIDTH;
    localparam int HIGH_LINES      = 1 << (SELECT_WIDTH - LOW_WIDTH);

    // The frame counter is 0 in the cycle before frame_start, so a pulse up
    // to 8 cycles after frame_start arrives with the counter at 9 or less.
    localparam int PHASE_WINDOW    = 9;

    localparam logic [INDEX_WIDTH-1:0] TAIL      = INDEX_WIDTH'(SCHED_ENTRIES);
    localparam logic [INDEX_WIDTH-1:0] LAST_SLOT = INDEX_WIDTH'(SCHED_ENTRIES - 1);

    // entry fields
    localparam int VALID = 21;

    // ------------------------------------------------------------------------
    // Entry table
    // ------------------------------------------------------------------------
    logic [21:0] entry [SCHED_ENTRIES];
    logic        write_accept;
    logic        table_clk;

    assign write_accept = table_req && table_write && !table_ack;

    // one gate in front of the entry gates, so they idle between writes
    tohp_clock_gate u_table_gate (
        .clk_in      (clk),
        .enable      (write_accept),
        .test_enable (test_mode),
        .clk_out     (table_clk)
    );

    for (genvar e = 0; e < SCHED_ENTRIES; e++) begin : g_entry
        regs_bank #(
            .WIDTH (22)
        ) u_entry (
            .clk       (table_clk),
            .rst_n     (table_rst_n),
            .test_mode (test_mode),
            .enable    (write_accept && table_addr == 7'(e)),
            .data_in   (table_wdata),
            .data_out  (entry[e])
        );
    end

    // ------------------------------------------------------------------------
    // Read port
    // ------------------------------------------------------------------------
    logic                     host_read_pending;
    logic [6:0]               host_index;
    logic                     next_loaded;
    logic [6:0]               read_index;
    logic                     walk_busy;
    logic [6:0]               walk_index;
    logic                     grant_host;
    logic                     grant_walk;
    logic                     grant_next;
    logic                     next_valid;
    logic [6:0]               request_index;
    logic [HIGH_LINES-1:0]    request_high;
    logic [LOW_LINES-1:0]     request_low;
    logic [SCHED_ENTRIES-1:0] request_select;
    logic [SCHED_ENTRIES-1:0] read_select;
    logic                     read_for_io;
    logic                     read_for_host;
    logic                     read_for_walk;
    logic                     read_for_next;
    logic [21:0]              node [2*LEAVES-1];
    logic [21:0]              read_data;
    logic                     select_loaded;
    logic                     event_clk;

    // read priority: processor, host, skip walk, next entry
    assign grant_host = host_read_pending && !io_read;
    assign grant_walk = walk_busy && next_loaded && !io_read && !host_read_pending;
    assign grant_next = !io_read && !host_read_pending && !grant_walk;

    always_comb begin
        if (io_read) begin
            request_index = io_index;
        end else if (host_read_pending) begin
            request_index = host_index;
        end else if (grant_walk) begin
            request_index = walk_index;
        end else begin
            request_index = read_index;
        end
    end

    // index predecode
    for (genvar h = 0; h < HIGH_LINES; h++) begin : g_high
        assign request_high[h] = request_index[6:LOW_WIDTH] == (SELECT_WIDTH - LOW_WIDTH)'(h);
    end

    for (genvar l = 0; l < LOW_LINES; l++) begin : g_low
        assign request_low[l] = request_index[LOW_WIDTH-1:0] == LOW_WIDTH'(l);
    end

    // one select line per entry
    for (genvar e = 0; e < SCHED_ENTRIES; e++) begin : g_select
        assign request_select[e] = request_high[e / LOW_LINES] && request_low[e % LOW_LINES];
    end

    // read port clock
    logic                     table_valid;
    logic                     select_live;
    logic                     select_enable;
    logic                     select_clk;

    always_comb begin
        table_valid = 1'b0;
        for (int e = 0; e < SCHED_ENTRIES; e++) begin
            table_valid = table_valid || entry[e][VALID];
        end
    end

    // With no valid entry the next-entry reads can find nothing to release,
    // so they load an all-zero select once and the select clock stops. A
    // write opens it in its own cycle, because the entry may become valid.
    assign select_live   = io_read || host_read_pending || grant_walk || write_accept || table_valid;
    assign select_enable = select_live || select_loaded;

    tohp_clock_gate u_select_gate (
        .clk_in      (clk),
        .enable      (select_enable),
        .test_enable (test_mode),
        .clk_out     (select_clk)
    );

    // A read is granted and its one-hot select registered in one cycle, and
    // the entry is registered in the next, so no decode sits in front of the
    // read multiplexer.
    always_ff @(posedge select_clk or negedge table_rst_n) begin
        if (!table_rst_n) begin
            read_select   <= '0;
            select_loaded <= 1'b0;
        end else begin
            read_select   <= select_live ? request_select : '0;
            select_loaded <= select_live;
        end
    end

    always_ff @(posedge event_clk or negedge table_rst_n) begin
        if (!table_rst_n) begin
            read_for_host <= 1'b0;
        end else begin
            read_for_host <= grant_host;
        end
    end

    always_ff @(posedge event_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_for_io   <= 1'b0;
            read_for_walk <= 1'b0;
        end else begin
            read_for_io   <= io_read;
            read_for_walk <= grant_walk;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_for_next <= 1'b0;
        end else begin
            read_for_next <= next_valid;
        end
    end

    // and-or multiplexer tree
    for (genvar i = 0; i < LEAVES; i++) begin : g_leaf
        if (i < SCHED_ENTRIES) begin : g_used
            assign node[LEAVES-1+i] = {22{read_select[i]}} & entry[i];
        end else begin : g_empty
            assign node[LEAVES-1+i] = '0;
        end
    end

    for (genvar n = 0; n < LEAVES - 1; n++) begin : g_node
        assign node[n] = node[2*n+1] | node[2*n+2];
    end

    assign read_data = node[0];

    // processor reads
    regs_bank #(
        .WIDTH (22)
    ) u_io_rdata (
        .clk       (event_clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .enable    (read_for_io),
        .data_in   (read_data),
        .data_out  (io_rdata)
    );

    // host reads and writes
    regs_bank #(
        .WIDTH (22)
    ) u_table_rdata (
        .clk       (event_clk),
        .rst_n     (table_rst_n),
        .test_mode (test_mode),
        .enable    (read_for_host),
        .data_in   (read_data),
        .data_out  (table_rdata)
    );

    always_ff @(posedge event_clk or negedge table_rst_n) begin
        if (!table_rst_n) begin
            host_read_pending <= 1'b0;
            host_index        <= '0;
            table_ack         <= 1'b0;
        end else begin
            table_ack <= write_accept || read_for_host;

            if (grant_host) begin
                host_read_pending <= 1'b0;
            end else if (table_req && !table_write && !table_ack && !host_read_pending && !read_for_host) begin
                host_read_pending <= 1'b1;
                host_index        <= table_addr;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Frame timing
    // ------------------------------------------------------------------------
    logic [FRAME_WIDTH-1:0] frame_cycle;
    logic [SLOT_WIDTH-1:0]  slot_cycle;
    logic [INDEX_WIDTH-1:0] slot_index;
    logic                   slot_begin;
    logic                   flywheel_frame;
    logic                   pulse_held;
    logic                   in_slot;
    logic                   last_slot;
    logic                   slot_last_cycle;
    logic                   phase_only;
    logic                   cut;
    logic                   pulse_begin;
    logic                   flywheel_begin;
    logic                   frame_begin;
    logic                   slot_advance;

    assign in_slot         = slot_index != TAIL;
    assign last_slot       = slot_index == LAST_SLOT;
    assign slot_last_cycle = in_slot && slot_cycle == SLOT_WIDTH'(SLOT_CYCLES - 1);
    assign slot_advance    = slot_last_cycle && !last_slot;

    // frame rule
    assign phase_only     = frame_pulse && flywheel_frame && frame_cycle <= FRAME_WIDTH'(PHASE_WINDOW);
    assign cut            = frame_pulse && in_slot && !last_slot && !phase_only;
    assign pulse_begin    = cut
                         || (frame_pulse && !in_slot)
                         || (last_slot && slot_last_cycle && (pulse_held || frame_pulse));
    assign flywheel_begin = flywheel_frame ? frame_cycle == FRAME_WIDTH'(FLYWHEEL_CYCLES - 1)
                                           : frame_cycle == FRAME_WIDTH'(LATE_CYCLES - 1);
    assign frame_begin    = pulse_begin || flywheel_begin;

    // Reset leaves the counter at the end of a flywheel frame, so the first
    // frame begins in the first cycle after reset.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_cycle    <= FRAME_WIDTH'(FLYWHEEL_CYCLES - 1);
            slot_cycle     <= '0;
            slot_index     <= TAIL;
            read_index     <= 7'd1;
            slot_begin     <= 1'b0;
            flywheel_frame <= 1'b1;
            pulse_held     <= 1'b0;
        end else if (frame_begin) begin
            frame_cycle    <= '0;
            slot_cycle     <= '0;
            slot_index     <= '0;
            read_index     <= 7'd1;
            slot_begin     <= 1'b1;
            flywheel_frame <= !pulse_begin;
            pulse_held     <= 1'b0;
        end else begin
            slot_begin <= slot_advance;

            if (phase_only) begin
                frame_cycle    <= '0;
                flywheel_frame <= 1'b0;
            end else begin
                frame_cycle <= frame_cycle + 1'b1;
            end

            if (frame_pulse && last_slot) begin
                pulse_held <= 1'b1;
            end

            if (slot_advance) begin
                slot_cycle <= '0;
                slot_index <= slot_index + 1'b1;
                read_index <= read_index + 1'b1;
            end else if (slot_last_cycle) begin
                slot_index <= TAIL;
            end else if (phase_only) begin
                slot_cycle <= '0;
            end else if (in_slot) begin
                slot_cycle <= slot_cycle + 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Next entry
    // ------------------------------------------------------------------------
    logic [21:0] next_entry;
    logic        next_bypass;

    // A read granted as the slot or the frame changes belongs to the old
    // index, so it is dropped.
    assign next_valid = grant_next && !frame_begin && !slot_advance;

    // A host write to the entry already read is copied in directly, so the
    // release never uses a value older than the table.
    assign next_bypass = write_accept && table_addr == read_index;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_loaded <= 1'b0;
        end else if (frame_begin || slot_advance) begin
            next_loaded <= 1'b0;
        end else if (next_bypass || read_for_next) begin
            next_loaded <= 1'b1;
        end
    end

    always_ff @(posedge event_clk or negedge rst_n) begin
        if (!rst_n) begin
            next_entry <= '0;
        end else if (next_bypass) begin
            next_entry <= table_wdata;
        end else if (read_for_next) begin
            next_entry <= read_data;
        end
    end

    // ------------------------------------------------------------------------
    // Release and stop
    // ------------------------------------------------------------------------
    logic [21:0] release_entry;
    logic        release_now;

    // Slot 0 takes its entry straight from the table, because after a cut
    // the next entry register holds the entry of a later slot.
    assign release_entry = (slot_index == '0) ? entry[0] : next_entry;
    assign release_now   = slot_begin && !cut && release_entry[VALID] && enable && !hold;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start        <= 1'b0;
            stop         <= 1'b0;
            event_window <= 1'b0;
            frame_start  <= 1'b0;
        end else begin
            start       <= release_now;
            stop        <= slot_last_cycle || cut;
            frame_start <= slot_begin && slot_index == '0 && !cut;

            if (release_now) begin
                event_window <= 1'b1;
            end else if (stop) begin
                event_window <= 1'b0;
            end
        end
    end

    // release fields
    regs_bank #(
        .WIDTH (28)
    ) u_start (
        .clk       (event_clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .enable    (release_now),
        .data_in   ({release_entry[20:0], 7'(slot_index)}),
        .data_out  ({start_pc, start_context, start_argument, start_index})
    );

    // ------------------------------------------------------------------------
    // Skipped entries
    // ------------------------------------------------------------------------
    // After a cut the unreleased part of the table is walked in idle read
    // cycles, and every valid entry found gives one entry_skipped pulse.
    always_ff @(posedge event_clk or negedge rst_n) begin
        if (!rst_n) begin
            walk_busy     <= 1'b0;
            walk_index    <= '0;
            entry_skipped <= 1'b0;
        end else begin
            entry_skipped <= read_for_walk && read_data[VALID];

            if (cut && enable && !hold) begin
                walk_busy  <= 1'b1;
                walk_index <= slot_begin ? 7'(slot_index) : 7'(slot_index + 1'b1);
            end else if (grant_walk) begin
                walk_busy  <= walk_index != 7'(SCHED_ENTRIES - 1);
                walk_index <= walk_index + 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Event side clock
    // ------------------------------------------------------------------------
    // Open while a read, a host access, a release or a walk can change a
    // register behind it. A next-entry read without a loaded select returns
    // zero, which only matters while the held entry is still marked valid.
    logic event_enable;

    assign event_enable = io_read || read_for_io
                       || table_req || host_read_pending || read_for_host || table_ack
                       || (read_for_next && (select_loaded || next_entry[VALID]))
                       || release_now
                       || cut || walk_busy || read_for_walk || entry_skipped;

    tohp_clock_gate u_event_gate (
        .clk_in      (clk),
        .enable      (event_enable),
        .test_enable (test_mode),
        .clk_out     (event_clk)
    );

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (slot_advance) begin
            assert (next_loaded)
                else $error("sched: entry %0d not read before its slot", read_index);
        end
    end

endmodule
