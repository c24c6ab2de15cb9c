# ----------------------------------------------------------------------------
# channel.S : path errors and pointer events of one channel
# ----------------------------------------------------------------------------

.include "layout.S"

channel:
    li    s1, IO
    lw    a0, EVENT_ARG(s1)
    andi  a0, a0, 0xFF
    slli  t4, a0, 3
    addi  t4, t4, CHANNEL_BASE
    lw    t0, FRAME_FLAGS(zero)
    andi  t0, t0, 1
    beq   t0, zero, channel_forget

    # B3 errors
    li    s0, OHB_RX
    slli  t1, a0, 2
    add   t1, t1, s0
    lw    t2, RX_B3(t1)
    lw    t3, RX_POINTER(t1)
    lhu   t5, CH_B3(t4)
    add   t5, t5, t2
    sh    t5, CH_B3(t4)

    # increment, decrement, new data flag
    srli  t6, t3, 12
    andi  a1, t6, 1
    lbu   a2, CH_INC(t4)
    add   a2, a2, a1
    sb    a2, CH_INC(t4)
    srli  a1, t6, 1
    andi  a1, a1, 1
    lbu   a2, CH_DEC(t4)
    add   a2, a2, a1
    sb    a2, CH_DEC(t4)
    srli  a1, t6, 2
    andi  a1, a1, 1
    lbu   a2, CH_NDF(t4)
    add   a2, a2, a1
    sb    a2, CH_NDF(t4)

    # entries into AIS and LOP
    srli  a3, t3, 10
    andi  a3, a3, 3
    lbu   a4, CH_STATE(t4)
    ori   a5, a3, 4
    sb    a5, CH_STATE(t4)
    andi  a5, a4, 4
    beq   a5, zero, channel_done
    andi  a4, a4, 3
    beq   a4, a3, channel_done
    li    a5, 2
    bne   a3, a5, channel_lop
    lbu   a2, CH_AIS(t4)
    addi  a2, a2, 1
    sb    a2, CH_AIS(t4)
    ecall

channel_lop:
    li    a5, 1
    bne   a3, a5, channel_done
    lbu   a2, CH_LOP(t4)
    addi  a2, a2, 1
    sb    a2, CH_LOP(t4)
    ecall

channel_forget:
    sb    zero, CH_STATE(t4)
channel_done:
    ecall
