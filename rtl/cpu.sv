// ----------------------------------------------------------------------------
// cpu.sv : RV32I event processor with its memories
// ----------------------------------------------------------------------------
module cpu (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    // event control
    input  logic        start,
    input  logic [9:0]  start_pc,
    input  logic [2:0]  start_context,
    input  logic        stop,
    output logic        busy,
    output logic        done,
    /* verilator lint_off SYMRSVDWORD */
    output logic        abort,
    /* verilator lint_on SYMRSVDWORD */
    output logic [9:0]  abort_pc,
    output logic [2:0]  abort_cause,
    output logic        overrun,

    // I/O bus
    output logic        io_valid,
    output logic        io_write,
    output logic [31:0] io_addr,
    output logic [31:0] io_wdata,
    input  logic [31:0] io_rdata,

    // host port
    input  logic        host_req,
    input  logic        host_imem,
    input  logic        host_write,
    input  logic [9:0]  host_addr,
    input  logic [31:0] host_wdata,
    output logic        host_ack,
    output logic [31:0] host_rdata,

    // memory BIST
    input  logic        bist_active,
    input  logic        bist_clk,

    input  logic        bist_imem0_en,
    input  logic        bist_imem0_men,
    input  logic        bist_imem0_wen,
    input  logic        bist_imem0_ren,
    input  logic [8:0]  bist_imem0_addr,
    input  logic [31:0] bist_imem0_din,

    input  logic        bist_imem1_en,
    input  logic        bist_imem1_men,
    input  logic        bist_imem1_wen,
    input  logic        bist_imem1_ren,
    input  logic [8:0]  bist_imem1_addr,
    input  logic [31:0] bist_imem1_din,

    input  logic        bist_dmem0_en,
    input  logic        bist_dmem0_men,
    input  logic        bist_dmem0_wen,
    input  logic        bist_dmem0_ren,
    input  logic [8:0]  bist_dmem0_addr,
    input  logic [31:0] bist_dmem0_din,

    input  logic        bist_dmem1_en,
    input  logic        bist_dmem1_men,
    input  logic        bist_dmem1_wen,
    input  logic        bist_dmem1_ren,
    input  logic [8:0]  bist_dmem1_addr,
    input  logic [31:0] bist_dmem1_din,

    input  logic        bist_rf0_a_en,
    input  logic        bist_rf0_a_men,
    input  logic        bist_rf0_a_wen,
    input  logic        bist_rf0_a_ren,
    input  logic [7:0]  bist_rf0_a_addr,
    input  logic [31:0] bist_rf0_a_din,
    input  logic        bist_rf0_b_en,
    input  logic        bist_rf0_b_men,
    input  logic        bist_rf0_b_wen,
    input  logic        bist_rf0_b_ren,
    input  logic [7:0]  bist_rf0_b_addr,
    input  logic [31:0] bist_rf0_b_din,

    input  logic        bist_rf1_a_en,
    input  logic        bist_rf1_a_men,
    input  logic        bist_rf1_a_wen,
    input  logic        bist_rf1_a_ren,
    input  logic [7:0]  bist_rf1_a_addr,
    input  logic [31:0] bist_rf1_a_din,
    input  logic        bist_rf1_b_en,
    input  logic        bist_rf1_b_men,
    input  logic        bist_rf1_b_wen,
    input  logic        bist_rf1_b_ren,
    input  logic [7:0]  bist_rf1_b_addr,
    input  logic [31:0] bist_rf1_b_din,

    output logic [31:0] bist_capture_imem0,
    output logic [31:0] bist_capture_imem1,
    output logic [31:0] bist_capture_dmem0,
    output logic [31:0] bist_capture_dmem1,
    output logic [31:0] bist_capture_rf0,
    output logic [31:0] bist_capture_rf1
);

    localparam logic [2:0] CAUSE_EBREAK     = 3'd1;
    localparam logic [2:0] CAUSE_ILLEGAL    = 3'd2;
    localparam logic [2:0] CAUSE_MISALIGNED = 3'd3;
    localparam logic [2:0] CAUSE_ACCESS     = 3'd4;
    localparam logic [2:0] CAUSE_JUMP       = 3'd5;

    // ------------------------------------------------------------------------
    // Declarations
    // ------------------------------------------------------------------------
    logic        gated_clk;
    logic        clock_enable;

    // event control
    logic        start_q;
    logic [9:0]  start_pc_q;
    logic [2:0]  context_q;
    logic [2:0]  start_window;
    logic        end_event;
    logic        front_kill;
    logic        back_kill;

    // stalls
    logic        freeze;
    logic        io_wait;
    logic        d_stall;
    logic        front_hold;
    logic        front_advance;
    logic        front_takes;

    // host
    logic        host_grant;
    logic        host_go;
    logic        host_imem_q;
    logic        host_write_q;
    logic        host_bank_q;
    logic        host_after_imem;
    logic        host_after_dmem;
    logic [31:0] host_capture;

    // fetch and I
    logic        x_control;
    logic        fetch_read;
    logic [9:0]  sequential_pc;
    logic [9:0]  fetch_pc;
    logic        i_valid;
    logic [9:0]  pc_i;

    // D
    logic        d_valid;
    logic [9:0]  pc_d;
    logic        d_bank;
    logic        d_use_saved;
    logic [31:0] d_saved_instruction;
    logic [31:0] d_instruction;
    logic [31:0] inst0_q;
    logic [31:0] inst1_q;
    logic        rf_read;

    logic [4:0]  dec_rs1;
    logic [4:0]  dec_rs2;
    logic [4:0]  dec_rd;
    logic        dec_uses_rs1;
    logic        dec_uses_rs2;
    logic        dec_writes;
    logic        dec_load;
    logic        dec_store;
    logic        dec_branch;
    logic        dec_jal;
    logic        dec_jalr;
    logic        dec_auipc;
    logic        dec_ecall;
    logic        dec_ebreak;
    logic        dec_illegal;
    logic        dec_a_constant;
    logic        dec_b_immediate;
    logic [31:0] dec_immediate;
    logic [2:0]  dec_funct3;
    logic        dec_arithmetic;
    logic        dec_alternate;

    // R
    logic        r_valid;
    logic [9:0]  pc_r;
    logic [4:0]  r_rs1;
    logic [4:0]  r_rs2;
    logic [4:0]  r_rd;
    logic        r_writes;
    logic        r_load;
    logic        r_store;
    logic        r_branch;
    logic        r_jal;
    logic        r_jalr;
    logic        r_auipc;
    logic        r_ecall;
    logic        r_ebreak;
    logic        r_illegal;
    logic        r_a_constant;
    logic        r_b_immediate;
    logic [31:0] r_immediate;
    logic [2:0]  r_funct3;
    logic        r_arithmetic;
    logic        r_alternate;
    logic [31:0] rf0_q;
    logic [31:0] rf1_q;
    logic [31:0] r_pc_bytes;
    logic [31:1] r_target;
    logic        r_target_fault;
    logic        rs1_previous;
    logic        rs1_replace;
    logic [31:0] rs1_value;
    logic        rs2_previous;
    logic        rs2_replace;
    logic [31:0] rs2_value;

    // X
    logic        x_valid;
    logic [9:0]  pc_x;
    logic [4:0]  x_rd;
    logic        x_writes;
    logic        x_load;
    logic        x_store;
    logic        x_branch;
    logic        x_jal;
    logic        x_jalr;
    logic        x_ecall;
    logic        x_ebreak;
    logic        x_illegal;
    logic [2:0]  x_funct3;
    logic        x_arithmetic;
    logic        x_alternate;
    logic        x_subtract;
    logic [9:0]  x_target;
    logic        x_target_fault;
    logic        x_a_previous;
    logic        x_a_replace;
    logic [31:0] x_a_value;
    logic        x_b_previous;
    logic        x_b_replace;
    logic [31:0] x_b_value;
    logic        x_s_previous;
    logic        x_s_replace;
    logic [31:0] x_s_value;

    logic        x_fire;
    logic [31:0] a_held;
    logic [31:0] b_held;
    logic [31:0] s_held;
    logic [31:0] operand_a;
    logic [31:0] operand_b;
    logic [31:0] operand_s;
    logic [10:0] pc_next_x;
    logic [31:0] link;
    logic [31:0] alu_sum;
    logic        alu_equal;
    logic        alu_less_signed;
    logic        alu_less_unsigned;
    logic [31:0] alu_result;
    logic        branch_condition;
    logic        branch_taken;
    logic        x_jump;
    logic        x_redirect;
    logic [9:0]  redirect_pc;
    logic        jump_fault;
    logic        x_memory;
    logic        in_dmem;
    logic        in_io;
    logic        misaligned;
    logic        access_fault;
    logic [12:0] address_low;
    logic [31:0] address_plain;
    logic [31:0] address_carried;
    logic        in_dmem_carried;
    logic        in_io_carried;
    logic        access_fault_carried;
    logic        in_dmem_plain;
    logic        in_io_plain;
    logic        access_fault_plain;
    logic        misaligned_unused;
    logic [31:0] store_data_unused;
    logic [31:0] store_mask_unused;
    logic [31:0] store_data;
    logic [31:0] store_mask;
    logic        memory_request;
    logic [31:0] dmem_write_mask;
    logic        io_access;
    logic        x_fault;
    logic [2:0]  x_fault_cause;

    // M
    logic        m_valid;
    logic [2:0]  m_context;
    logic [4:0]  m_rd;
    logic        m_writes;
    logic        m_load;
    logic        m_io;
    logic        m_bank;
    logic [1:0]  m_offset;
    logic [1:0]  m_size;
    logic        m_zero_extend;
    logic [31:0] m_result;
    logic [31:0] dmem0_q;
    logic [31:0] dmem1_q;

    // I/O read return
    logic        io_read_1;
    logic        io_read_2;
    logic [31:0] io_load_q;

    // W
    logic        w_valid;
    logic [2:0]  w_context;
    logic [4:0]  w_rd;
    logic        w_writes;
    logic        w_load;
    logic        w_io;
    logic        w_bank;
    logic [1:0]  w_offset;
    logic [1:0]  w_size;
    logic        w_zero_extend;
    logic [31:0] w_result;
    logic        w_use_saved;
    logic [31:0] w_saved_word;
    logic [31:0] w_word;
    logic [31:0] w_loaded;
    logic [31:0] w_value;
    logic        rf_write;

    // W-hold
    logic        hold_valid;
    logic [4:0]  hold_rd;
    logic [31:0] hold_value;

    // macro pins
    logic        imem0_men;
    logic        imem1_men;
    logic        imem_wen;
    logic        imem_ren;
    logic [8:0]  imem_addr;
    logic [31:0] imem0_dout;
    logic [31:0] imem1_dout;
    logic        dmem0_men;
    logic        dmem1_men;
    logic        dmem_wen;
    logic        dmem_ren;
    logic [8:0]  dmem_addr;
    logic [31:0] dmem_din;
    logic [31:0] dmem_bm;
    logic [31:0] dmem0_dout;
    logic [31:0] dmem1_dout;
    logic [7:0]  rf_write_addr;
    logic [31:0] rf0_dout;
    logic [31:0] rf1_dout;

    // port A only writes
    logic [31:0] rf0_unused_dout;
    logic [31:0] rf1_unused_dout;

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------
    assign clock_enable = start || busy || m_valid || w_valid
                       || io_valid || io_read_1 || io_read_2
                       || done || abort || overrun
                       || host_req || host_go || host_after_imem || host_after_dmem || host_ack
                       || bist_active;

    tohp_clock_gate u_clock_gate (
        .clk_in      (clk),
        .enable      (clock_enable),
        .test_enable (test_mode),
        .clk_out     (gated_clk)
    );

    // ------------------------------------------------------------------------
    // Event control
    // ------------------------------------------------------------------------
    // A fault found in X ends the event one cycle later from the abort
    // register, which keeps the late address checks off the stage controls.
    assign end_event  = abort || (x_fire && x_ecall);
    assign front_kill = start || stop || end_event;

    // M and W are cut only while the event runs, so the instructions older
    // than an ECALL or a fault still retire.
    assign back_kill  = (start || stop) && busy && !end_event;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            start_q      <= 1'b0;
            start_pc_q   <= 10'd0;
            context_q    <= 3'd0;
            start_window <= 3'd0;
            busy         <= 1'b0;
            done         <= 1'b0;
            abort        <= 1'b0;
            overrun      <= 1'b0;
            abort_pc     <= 10'd0;
            abort_cause  <= 3'd0;
        end else begin
            start_q      <= start;
            start_window <= {start_window[1:0], start_q};
            done         <= x_fire && x_ecall;
            abort        <= x_fault;
            overrun      <= stop && busy && !end_event;

            if (start) begin
                start_pc_q <= start_pc;
                context_q  <= start_context;
            end

            if (start) begin
                busy <= 1'b1;
            end else if (stop || end_event) begin
                busy <= 1'b0;
            end

            if (x_fault) begin
                abort_pc    <= pc_x;
                abort_cause <= x_fault_cause;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stalls
    // ------------------------------------------------------------------------
    // An I/O load holds the whole pipeline, M, W and W-hold included, for the
    // two cycles until its data reaches the load register, so every bypass
    // keeps its distance.
    assign io_wait = m_valid && m_io && m_load && (io_valid || io_read_1);
    assign freeze  = host_go || io_wait;

    // A dependent instruction waits in D while its load is in R or X, so its
    // registers are read again when it leaves D.
    always_comb begin
        d_stall = 1'b0;

        if (d_valid && r_valid && r_load && r_writes) begin
            d_stall = (dec_uses_rs1 && (dec_rs1 == r_rd)) || (dec_uses_rs2 && (dec_rs2 == r_rd));
        end

        if (d_valid && x_valid && x_load && x_writes) begin
            d_stall = d_stall || (dec_uses_rs1 && (dec_rs1 == x_rd)) || (dec_uses_rs2 && (dec_rs2 == x_rd));
        end
    end

    assign front_hold    = freeze || d_stall;
    assign front_advance = !freeze && (!d_stall || x_redirect);
    assign front_takes   = !freeze && !d_stall;

    // ------------------------------------------------------------------------
    // Host access
    // ------------------------------------------------------------------------
    // The host owns the macro in cycle host_go with the whole pipeline frozen,
    // and host_ack follows two cycles later. No grant falls into the first
    // five cycles of an event.
    assign host_grant = host_req && !host_go && !host_after_imem && !host_after_dmem && !host_ack
                     && !start && !start_q && (start_window == 3'd0) && !bist_active;

    assign host_capture = host_imem_q ? (host_bank_q ? inst1_q : inst0_q)
                                      : (host_bank_q ? dmem1_q : dmem0_q);

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            host_go         <= 1'b0;
            host_imem_q     <= 1'b0;
            host_write_q    <= 1'b0;
            host_bank_q     <= 1'b0;
            host_after_imem <= 1'b0;
            host_after_dmem <= 1'b0;
            host_ack        <= 1'b0;
            host_rdata      <= 32'd0;
        end else begin
            host_go         <= host_grant;
            host_after_imem <= host_go && host_imem_q;
            host_after_dmem <= host_go && !host_imem_q;
            host_ack        <= host_after_imem || host_after_dmem;

            if (host_grant) begin
                host_imem_q  <= host_imem;
                host_write_q <= host_write;
                host_bank_q  <= host_addr[9];
            end

            if (host_ack && !host_write_q) begin
                host_rdata <= host_capture;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Fetch (F) and instruction access (I)
    // ------------------------------------------------------------------------
    // Both banks are read while X holds a jump or branch, because its target
    // comes too late for the enable pins. A held front reads pc_i again,
    // which also restores the word that a host read replaced.
    assign x_control     = x_valid && (x_branch || x_jal || x_jalr);
    assign fetch_read    = busy && !host_go && (!front_hold || x_control || host_after_imem);
    assign sequential_pc = front_hold ? pc_i : (start_q ? start_pc_q : pc_i + 10'd1);
    assign fetch_pc      = x_redirect ? redirect_pc : sequential_pc;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            i_valid <= 1'b0;
            pc_i    <= 10'd0;
        end else begin
            if (front_kill) begin
                i_valid <= 1'b0;
            end else if (front_advance) begin
                i_valid <= busy;
            end

            if (front_advance && busy) begin
                pc_i <= fetch_pc;
            end
        end
    end

    // IMEM pins
    assign imem0_men = host_go ? (host_imem_q && !host_bank_q) : (fetch_read && (x_control || !sequential_pc[9]));
    assign imem1_men = host_go ? (host_imem_q && host_bank_q) : (fetch_read && (x_control || sequential_pc[9]));
    assign imem_wen  = host_go && host_write_q;
    assign imem_ren  = !(host_go && host_write_q);
    assign imem_addr = host_go ? host_addr[8:0] : fetch_pc[8:0];

    tohp_sram_1p imem0 (
        .clk       (gated_clk),
        .men       (imem0_men),
        .wen       (imem_wen),
        .ren       (imem_ren),
        .addr      (imem_addr),
        .din       (host_wdata),
        .bm        (32'hFFFF_FFFF),
        .dout      (imem0_dout),
        .bist_clk  (bist_clk),
        .bist_en   (bist_imem0_en),
        .bist_men  (bist_imem0_men),
        .bist_wen  (bist_imem0_wen),
        .bist_ren  (bist_imem0_ren),
        .bist_addr (bist_imem0_addr),
        .bist_din  (bist_imem0_din)
    );

    tohp_sram_1p imem1 (
        .clk       (gated_clk),
        .men       (imem1_men),
        .wen       (imem_wen),
        .ren       (imem_ren),
        .addr      (imem_addr),
        .din       (host_wdata),
        .bm        (32'hFFFF_FFFF),
        .dout      (imem1_dout),
        .bist_clk  (bist_clk),
        .bist_en   (bist_imem1_en),
        .bist_men  (bist_imem1_men),
        .bist_wen  (bist_imem1_wen),
        .bist_ren  (bist_imem1_ren),
        .bist_addr (bist_imem1_addr),
        .bist_din  (bist_imem1_din)
    );

    // ------------------------------------------------------------------------
    // Capture registers
    // ------------------------------------------------------------------------
    // Every macro output goes straight into its own register, loaded every
    // cycle. A stage that holds keeps a saved copy instead, and a macro that
    // is not read keeps its output.
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            inst0_q <= 32'd0;
            inst1_q <= 32'd0;
            rf0_q   <= 32'd0;
            rf1_q   <= 32'd0;
            dmem0_q <= 32'd0;
            dmem1_q <= 32'd0;
        end else begin
            inst0_q <= imem0_dout;
            inst1_q <= imem1_dout;
            rf0_q   <= rf0_dout;
            rf1_q   <= rf1_dout;
            dmem0_q <= dmem0_dout;
            dmem1_q <= dmem1_dout;
        end
    end

    assign bist_capture_imem0 = inst0_q;
    assign bist_capture_imem1 = inst1_q;
    assign bist_capture_dmem0 = dmem0_q;
    assign bist_capture_dmem1 = dmem1_q;
    assign bist_capture_rf0   = rf0_q;
    assign bist_capture_rf1   = rf1_q;

    // ------------------------------------------------------------------------
    // Decode (D)
    // ------------------------------------------------------------------------
    assign d_instruction = d_use_saved ? d_saved_instruction : (d_bank ? inst1_q : inst0_q);

    cpu_decode u_decode (
        .instruction         (d_instruction),
        .rs1                 (dec_rs1),
        .rs2                 (dec_rs2),
        .rd                  (dec_rd),
        .uses_rs1            (dec_uses_rs1),
        .uses_rs2            (dec_uses_rs2),
        .writes_rd           (dec_writes),
        .is_load             (dec_load),
        .is_store            (dec_store),
        .is_branch           (dec_branch),
        .is_jal              (dec_jal),
        .is_jalr             (dec_jalr),
        .is_auipc            (dec_auipc),
        .is_ecall            (dec_ecall),
        .is_ebreak           (dec_ebreak),
        .is_illegal          (dec_illegal),
        .operand_a_constant  (dec_a_constant),
        .operand_b_immediate (dec_b_immediate),
        .immediate           (dec_immediate),
        .funct3              (dec_funct3),
        .arithmetic          (dec_arithmetic),
        .alternate           (dec_alternate)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            d_valid             <= 1'b0;
            pc_d                <= 10'd0;
            d_bank              <= 1'b0;
            d_use_saved         <= 1'b0;
            d_saved_instruction <= 32'd0;
        end else begin
            if (front_kill || x_redirect) begin
                d_valid <= 1'b0;
            end else if (front_takes) begin
                d_valid <= i_valid;
            end

            if (front_takes) begin
                pc_d        <= pc_i;
                d_bank      <= pc_i[9];
                d_use_saved <= host_after_imem;
            end else begin
                d_use_saved <= 1'b1;
            end

            // A host read in the frozen cycle replaces the word that I
            // captured, so D takes it from the register before it moves on.
            if (!front_takes) begin
                d_saved_instruction <= d_instruction;
            end else if (host_after_imem) begin
                d_saved_instruction <= pc_i[9] ? inst1_q : inst0_q;
            end
        end
    end

    // register file read, not while frozen so that the R stage keeps its data
    assign rf_read = d_valid && !freeze;

    // ------------------------------------------------------------------------
    // Register access (R)
    // ------------------------------------------------------------------------
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            r_valid       <= 1'b0;
            pc_r          <= 10'd0;
            r_rs1         <= 5'd0;
            r_rs2         <= 5'd0;
            r_rd          <= 5'd0;
            r_writes      <= 1'b0;
            r_load        <= 1'b0;
            r_store       <= 1'b0;
            r_branch      <= 1'b0;
            r_jal         <= 1'b0;
            r_jalr        <= 1'b0;
            r_auipc       <= 1'b0;
            r_ecall       <= 1'b0;
            r_ebreak      <= 1'b0;
            r_illegal     <= 1'b0;
            r_a_constant  <= 1'b0;
            r_b_immediate <= 1'b0;
            r_immediate   <= 32'd0;
            r_funct3      <= 3'd0;
            r_arithmetic  <= 1'b0;
            r_alternate   <= 1'b0;
        end else begin
            if (front_kill || x_redirect) begin
                r_valid <= 1'b0;
            end else if (!freeze) begin
                r_valid <= d_valid && !d_stall;
            end

            if (front_takes) begin
                pc_r          <= pc_d;
                r_rs1         <= dec_rs1;
                r_rs2         <= dec_rs2;
                r_rd          <= dec_rd;
                r_writes      <= dec_writes;
                r_load        <= dec_load;
                r_store       <= dec_store;
                r_branch      <= dec_branch;
                r_jal         <= dec_jal;
                r_jalr        <= dec_jalr;
                r_auipc       <= dec_auipc;
                r_ecall       <= dec_ecall;
                r_ebreak      <= dec_ebreak;
                r_illegal     <= dec_illegal;
                r_a_constant  <= dec_a_constant;
                r_b_immediate <= dec_b_immediate;
                r_immediate   <= dec_immediate;
                r_funct3      <= dec_funct3;
                r_arithmetic  <= dec_arithmetic;
                r_alternate   <= dec_alternate;
            end
        end
    end

    // branch and JAL target
    assign r_pc_bytes     = {20'd0, pc_r, 2'b00};
    assign r_target       = r_pc_bytes[31:1] + r_immediate[31:1];
    assign r_target_fault = r_target[1] || (r_target[31:12] != 20'd0);

    // results one to four instructions back
    cpu_operand_merge u_merge_rs1 (
        .source           (r_rs1),
        .execute_writes   (x_valid && x_writes && !x_load),
        .execute_rd       (x_rd),
        .memory_writes    (m_valid && m_writes && !m_load),
        .memory_rd        (m_rd),
        .memory_value     (m_result),
        .writeback_writes (w_valid && w_writes),
        .writeback_rd     (w_rd),
        .writeback_value  (w_value),
        .hold_writes      (hold_valid),
        .hold_rd          (hold_rd),
        .hold_value       (hold_value),
        .from_previous    (rs1_previous),
        .replace          (rs1_replace),
        .value            (rs1_value)
    );

    cpu_operand_merge u_merge_rs2 (
        .source           (r_rs2),
        .execute_writes   (x_valid && x_writes && !x_load),
        .execute_rd       (x_rd),
        .memory_writes    (m_valid && m_writes && !m_load),
        .memory_rd        (m_rd),
        .memory_value     (m_result),
        .writeback_writes (w_valid && w_writes),
        .writeback_rd     (w_rd),
        .writeback_value  (w_value),
        .hold_writes      (hold_valid),
        .hold_rd          (hold_rd),
        .hold_value       (hold_value),
        .from_previous    (rs2_previous),
        .replace          (rs2_replace),
        .value            (rs2_value)
    );

    // ------------------------------------------------------------------------
    // Execute (X)
    // ------------------------------------------------------------------------
    // Only the previous instruction's result enters through the two-input
    // mux in front of the ALU. The merged value and the capture register are
    // both flip-flops, so their select sits off the result loop.
    assign a_held = x_a_replace ? x_a_value : rf0_q;
    assign b_held = x_b_replace ? x_b_value : rf1_q;
    assign s_held = x_s_replace ? x_s_value : rf1_q;

    assign operand_a = x_a_previous ? m_result : a_held;
    assign operand_b = x_b_previous ? m_result : b_held;
    assign operand_s = x_s_previous ? m_result : s_held;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            x_valid        <= 1'b0;
            pc_x           <= 10'd0;
            x_rd           <= 5'd0;
            x_writes       <= 1'b0;
            x_load         <= 1'b0;
            x_store        <= 1'b0;
            x_branch       <= 1'b0;
            x_jal          <= 1'b0;
            x_jalr         <= 1'b0;
            x_ecall        <= 1'b0;
            x_ebreak       <= 1'b0;
            x_illegal      <= 1'b0;
            x_funct3       <= 3'd0;
            x_arithmetic   <= 1'b0;
            x_alternate    <= 1'b0;
            x_subtract     <= 1'b0;
            x_target       <= 10'd0;
            x_target_fault <= 1'b0;
            x_a_previous   <= 1'b0;
            x_a_replace    <= 1'b0;
            x_a_value      <= 32'd0;
            x_b_previous   <= 1'b0;
            x_b_replace    <= 1'b0;
            x_b_value      <= 32'd0;
            x_s_previous   <= 1'b0;
            x_s_replace    <= 1'b0;
            x_s_value      <= 32'd0;
        end else begin
            if (front_kill || x_redirect) begin
                x_valid <= 1'b0;
            end else if (!freeze) begin
                x_valid <= r_valid;
            end

            if (!freeze) begin
                pc_x           <= pc_r;
                x_rd           <= r_rd;
                x_writes       <= r_writes;
                x_load         <= r_load;
                x_store        <= r_store;
                x_branch       <= r_branch;
                x_jal          <= r_jal;
                x_jalr         <= r_jalr;
                x_ecall        <= r_ecall;
                x_ebreak       <= r_ebreak;
                x_illegal      <= r_illegal;
                x_funct3       <= r_funct3;
                x_arithmetic   <= r_arithmetic;
                x_alternate    <= r_alternate;
                x_subtract     <= r_arithmetic && (r_funct3 == 3'b000) && r_alternate;
                x_target       <= r_target[11:2];
                x_target_fault <= r_target_fault;

                // operand a: rs1, or 0 for LUI, or the pc for AUIPC
                x_a_previous   <= !r_a_constant && rs1_previous;
                x_a_replace    <= r_a_constant || rs1_replace;
                x_a_value      <= !r_a_constant ? rs1_value : (r_auipc ? r_pc_bytes : 32'd0);

                // operand b: rs2 or the immediate
                x_b_previous   <= !r_b_immediate && rs2_previous;
                x_b_replace    <= r_b_immediate || rs2_replace;
                x_b_value      <= r_b_immediate ? r_immediate : rs2_value;

                // store data: rs2
                x_s_previous   <= rs2_previous;
                x_s_replace    <= rs2_replace;
                x_s_value      <= rs2_value;
            end else begin
                // The capture registers take the next instruction's operands
                // during a freeze, so X saves its own.
                x_a_replace    <= 1'b1;
                x_a_value      <= a_held;
                x_b_replace    <= 1'b1;
                x_b_value      <= b_held;
                x_s_replace    <= 1'b1;
                x_s_value      <= s_held;
            end
        end
    end

    // ALU
    assign pc_next_x = {1'b0, pc_x} + 11'd1;
    assign link      = {19'd0, pc_next_x, 2'b00};

    cpu_alu u_alu (
        .operand_a     (operand_a),
        .operand_b     (operand_b),
        .funct3        (x_funct3),
        .arithmetic    (x_arithmetic),
        .alternate     (x_alternate),
        .subtract      (x_subtract),
        .link_select   (x_jal || x_jalr),
        .link          (link),
        .sum           (alu_sum),
        .equal         (alu_equal),
        .less_signed   (alu_less_signed),
        .less_unsigned (alu_less_unsigned),
        .result        (alu_result)
    );

    // branch and jump
    always_comb begin
        case (x_funct3[2:1])
            2'b10:   branch_condition = alu_less_signed;
            2'b11:   branch_condition = alu_less_unsigned;
            default: branch_condition = alu_equal;
        endcase
    end

    assign branch_taken = branch_condition ^ x_funct3[0];
    assign x_jump       = x_jal || x_jalr || (x_branch && branch_taken);
    assign x_fire       = x_valid && !freeze && !abort;
    assign x_redirect   = x_fire && x_jump;
    assign redirect_pc  = x_jalr ? alu_sum[11:2] : x_target;
    assign jump_fault   = x_jalr ? (address_low[1] || (address_low[12] ? address_carried[31:12] != 20'd0
                                                                        : address_plain[31:12] != 20'd0))
                                 : x_target_fault;

    // load and store
    assign x_memory = x_load || x_store;

    // Loads, stores and JALR never subtract, so their range checks take a
    // carry-select address of their own. Both upper halves are checked at
    // once and the low carry picks the result, which keeps the 32-bit carry
    // chain of the ALU out of the fault and enable paths.
    assign address_low     = {1'b0, operand_a[11:0]} + {1'b0, operand_b[11:0]};
    assign address_plain   = {operand_a[31:12] + operand_b[31:12], address_low[11:0]};
    assign address_carried = {operand_a[31:12] + operand_b[31:12] + 20'd1, address_low[11:0]};

    cpu_access u_access (
        .address      (address_plain),
        .size         (x_funct3[1:0]),
        .store_value  (operand_s),
        .in_dmem      (in_dmem_plain),
        .in_io        (in_io_plain),
        .misaligned   (misaligned),
        .access_fault (access_fault_plain),
        .write_data   (store_data),
        .write_mask   (store_mask)
    );

    cpu_access u_access_carried (
        .address      (address_carried),
        .size         (x_funct3[1:0]),
        .store_value  (operand_s),
        .in_dmem      (in_dmem_carried),
        .in_io        (in_io_carried),
        .misaligned   (misaligned_unused),
        .access_fault (access_fault_carried),
        .write_data   (store_data_unused),
        .write_mask   (store_mask_unused)
    );

    assign in_dmem      = address_low[12] ? in_dmem_carried      : in_dmem_plain;
    assign in_io        = address_low[12] ? in_io_carried        : in_io_plain;
    assign access_fault = address_low[12] ? access_fault_carried : access_fault_plain;

    assign io_access = x_fire && x_memory && in_io && !misaligned && !access_fault;

    // fault
    always_comb begin
        x_fault_cause = 3'd0;

        if (x_ebreak) begin
            x_fault_cause = CAUSE_EBREAK;
        end else if (x_illegal) begin
            x_fault_cause = CAUSE_ILLEGAL;
        end else if (x_memory && misaligned) begin
            x_fault_cause = CAUSE_MISALIGNED;
        end else if (x_memory && access_fault) begin
            x_fault_cause = CAUSE_ACCESS;
        end else if (x_jump && jump_fault) begin
            x_fault_cause = CAUSE_JUMP;
        end
    end

    assign x_fault = x_fire && (x_fault_cause != 3'd0);

    // DMEM pins
    // The enables see only the bank bit, because enable pins have a positive
    // setup time. A load outside DMEM reads a word that nobody uses, and such
    // a store writes with an empty bit mask.
    assign memory_request  = x_fire && x_memory;
    assign dmem_write_mask = (in_dmem && !misaligned) ? store_mask : 32'd0;

    assign dmem0_men = host_go ? (!host_imem_q && !host_bank_q) : (memory_request && !alu_sum[11]);
    assign dmem1_men = host_go ? (!host_imem_q && host_bank_q) : (memory_request && alu_sum[11]);
    assign dmem_wen  = host_go ? host_write_q : x_store;
    assign dmem_ren  = host_go ? !host_write_q : x_load;
    assign dmem_addr = host_go ? host_addr[8:0] : alu_sum[10:2];
    assign dmem_din  = host_go ? host_wdata : store_data;
    assign dmem_bm   = host_go ? 32'hFFFF_FFFF : dmem_write_mask;

    tohp_sram_1p dmem0 (
        .clk       (gated_clk),
        .men       (dmem0_men),
        .wen       (dmem_wen),
        .ren       (dmem_ren),
        .addr      (dmem_addr),
        .din       (dmem_din),
        .bm        (dmem_bm),
        .dout      (dmem0_dout),
        .bist_clk  (bist_clk),
        .bist_en   (bist_dmem0_en),
        .bist_men  (bist_dmem0_men),
        .bist_wen  (bist_dmem0_wen),
        .bist_ren  (bist_dmem0_ren),
        .bist_addr (bist_dmem0_addr),
        .bist_din  (bist_dmem0_din)
    );

    tohp_sram_1p dmem1 (
        .clk       (gated_clk),
        .men       (dmem1_men),
        .wen       (dmem_wen),
        .ren       (dmem_ren),
        .addr      (dmem_addr),
        .din       (dmem_din),
        .bm        (dmem_bm),
        .dout      (dmem1_dout),
        .bist_clk  (bist_clk),
        .bist_en   (bist_dmem1_en),
        .bist_men  (bist_dmem1_men),
        .bist_wen  (bist_dmem1_wen),
        .bist_ren  (bist_dmem1_ren),
        .bist_addr (bist_dmem1_addr),
        .bist_din  (bist_dmem1_din)
    );

    // ------------------------------------------------------------------------
    // Memory access (M) and I/O bus
    // ------------------------------------------------------------------------
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            m_valid       <= 1'b0;
            m_context     <= 3'd0;
            m_rd          <= 5'd0;
            m_writes      <= 1'b0;
            m_load        <= 1'b0;
            m_io          <= 1'b0;
            m_bank        <= 1'b0;
            m_offset      <= 2'd0;
            m_size        <= 2'd0;
            m_zero_extend <= 1'b0;
            m_result      <= 32'd0;
        end else begin
            if (back_kill) begin
                m_valid <= 1'b0;
            end else if (!freeze) begin
                m_valid <= x_fire && !x_fault;
            end

            if (!freeze) begin
                m_context     <= context_q;
                m_rd          <= x_rd;
                m_writes      <= x_writes;
                m_load        <= x_load;
                m_io          <= !in_dmem;
                m_bank        <= alu_sum[11];
                m_offset      <= alu_sum[1:0];
                m_size        <= x_funct3[1:0];
                m_zero_extend <= x_funct3[2];
                m_result      <= alu_result;
            end
        end
    end

    // The fabric returns read data in the second cycle after io_valid.
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            io_valid  <= 1'b0;
            io_write  <= 1'b0;
            io_addr   <= 32'd0;
            io_wdata  <= 32'd0;
            io_read_1 <= 1'b0;
            io_read_2 <= 1'b0;
            io_load_q <= 32'd0;
        end else begin
            io_valid  <= io_access;
            io_read_1 <= io_valid && !io_write;
            io_read_2 <= io_read_1;

            // loaded on every access, so the late range check drives io_valid alone
            if (memory_request) begin
                io_write <= x_store;
                io_addr  <= alu_sum;
                io_wdata <= operand_s;
            end

            if (io_read_2) begin
                io_load_q <= io_rdata;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Write back (W) and W-hold
    // ------------------------------------------------------------------------
    assign w_word = w_use_saved ? w_saved_word : (w_io ? io_load_q : (w_bank ? dmem1_q : dmem0_q));

    cpu_load_align u_load_align (
        .word        (w_word),
        .offset      (w_offset),
        .size        (w_size),
        .zero_extend (w_zero_extend),
        .value       (w_loaded)
    );

    assign w_value       = w_load ? w_loaded : w_result;
    assign rf_write      = w_valid && w_writes && !freeze;
    assign rf_write_addr = {w_context, w_rd};

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            w_valid       <= 1'b0;
            w_context     <= 3'd0;
            w_rd          <= 5'd0;
            w_writes      <= 1'b0;
            w_load        <= 1'b0;
            w_io          <= 1'b0;
            w_bank        <= 1'b0;
            w_offset      <= 2'd0;
            w_size        <= 2'd0;
            w_zero_extend <= 1'b0;
            w_result      <= 32'd0;
            w_use_saved   <= 1'b0;
            w_saved_word  <= 32'd0;
            hold_valid    <= 1'b0;
            hold_rd       <= 5'd0;
            hold_value    <= 32'd0;
        end else begin
            if (back_kill) begin
                w_valid    <= 1'b0;
                hold_valid <= 1'b0;
            end else if (!freeze) begin
                w_valid    <= m_valid;
                hold_valid <= w_valid && w_writes;
            end

            if (!freeze) begin
                w_context     <= m_context;
                w_rd          <= m_rd;
                w_writes      <= m_writes;
                w_load        <= m_load;
                w_io          <= m_io;
                w_bank        <= m_bank;
                w_offset      <= m_offset;
                w_size        <= m_size;
                w_zero_extend <= m_zero_extend;
                w_result      <= m_result;
                hold_rd       <= w_rd;
                hold_value    <= w_value;
                w_use_saved   <= host_after_dmem && !m_io;
            end else begin
                w_use_saved   <= 1'b1;
            end

            // A host read in the frozen cycle replaces the DMEM output that
            // M's load left in the capture register, so W saves it now.
            if (freeze) begin
                w_saved_word <= w_word;
            end else if (host_after_dmem) begin
                w_saved_word <= m_bank ? dmem1_q : dmem0_q;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Register file
    // ------------------------------------------------------------------------
    // one copy per read port, both written through port A
    tohp_sram_2p rf0 (
        .a_clk       (gated_clk),
        .a_men       (rf_write),
        .a_wen       (rf_write),
        .a_ren       (1'b0),
        .a_addr      (rf_write_addr),
        .a_din       (w_value),
        .a_bm        (32'hFFFF_FFFF),
        .a_dout      (rf0_unused_dout),
        .b_clk       (gated_clk),
        .b_men       (rf_read),
        .b_wen       (1'b0),
        .b_ren       (rf_read),
        .b_addr      ({context_q, dec_rs1}),
        .b_din       (32'd0),
        .b_bm        (32'd0),
        .b_dout      (rf0_dout),
        .bist_clk    (bist_clk),
        .a_bist_en   (bist_rf0_a_en),
        .a_bist_men  (bist_rf0_a_men),
        .a_bist_wen  (bist_rf0_a_wen),
        .a_bist_ren  (bist_rf0_a_ren),
        .a_bist_addr (bist_rf0_a_addr),
        .a_bist_din  (bist_rf0_a_din),
        .b_bist_en   (bist_rf0_b_en),
        .b_bist_men  (bist_rf0_b_men),
        .b_bist_wen  (bist_rf0_b_wen),
        .b_bist_ren  (bist_rf0_b_ren),
        .b_bist_addr (bist_rf0_b_addr),
        .b_bist_din  (bist_rf0_b_din)
    );

    tohp_sram_2p rf1 (
        .a_clk       (gated_clk),
        .a_men       (rf_write),
        .a_wen       (rf_write),
        .a_ren       (1'b0),
        .a_addr      (rf_write_addr),
        .a_din       (w_value),
        .a_bm        (32'hFFFF_FFFF),
        .a_dout      (rf1_unused_dout),
        .b_clk       (gated_clk),
        .b_men       (rf_read),
        .b_wen       (1'b0),
        .b_ren       (rf_read),
        .b_addr      ({context_q, dec_rs2}),
        .b_din       (32'd0),
        .b_bm        (32'd0),
        .b_dout      (rf1_dout),
        .bist_clk    (bist_clk),
        .a_bist_en   (bist_rf1_a_en),
        .a_bist_men  (bist_rf1_a_men),
        .a_bist_wen  (bist_rf1_a_wen),
        .a_bist_ren  (bist_rf1_a_ren),
        .a_bist_addr (bist_rf1_a_addr),
        .a_bist_din  (bist_rf1_a_din),
        .b_bist_en   (bist_rf1_b_en),
        .b_bist_men  (bist_rf1_b_men),
        .b_bist_wen  (bist_rf1_b_wen),
        .b_bist_ren  (bist_rf1_b_ren),
        .b_bist_addr (bist_rf1_b_addr),
        .b_bist_din  (bist_rf1_b_din)
    );

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------
    // load register state, for the check below
    logic io_load_ready;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            io_load_ready <= 1'b0;
        end else if (io_read_2) begin
            io_load_ready <= 1'b1;
        end else if (io_valid && !io_write) begin
            io_load_ready <= 1'b0;
        end
    end

    // cycles since the latest release, so that a cut and a new start are
    // judged from the new start
    logic [2:0] release_age;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            release_age <= 3'd7;
        end else if (start) begin
            release_age <= 3'd0;
        end else if (release_age != 3'd7) begin
            release_age <= release_age + 3'd1;
        end
    end

    /* verilator lint_off SYNCASYNCNET */
    first_instruction_in_time: assert property (
        @(posedge clk) disable iff (!rst_n)
        !((release_age == 3'd4) && busy) || (x_valid && (pc_x == start_pc_q))
    );

    load_register_ready: assert property (
        @(posedge clk) disable iff (!rst_n)
        !(w_valid && w_load && w_io && !w_use_saved) || io_load_ready
    );
    /* verilator lint_on SYNCASYNCNET */

endmodule
