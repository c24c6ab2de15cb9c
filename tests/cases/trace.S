# ----------------------------------------------------------------------------
# trace.S : J1 trace bytes of one channel into a ring
# ----------------------------------------------------------------------------

.include "layout.S"

# The far end sends trace byte n as (n mod 16) * 16 + channel, so each byte
# must be 16 more than the one before it. A gap of invalid halves forgets the
# last byte instead of counting an error.
trace:
    li    s1, IO
    lw    a0, EVENT_ARG(s1)
    andi  a0, a0, 0xFF
    slli  s2, a0, 3
    addi  s2, s2, TRACE_BASE
    slli  s3, a0, 4
    addi  s3, s3, TRACE_RING
    lw    t0, FRAME_FLAGS(zero)
    andi  t0, t0, 1
    beq   t0, zero, trace_forget

    li    s0, OHB_RX
    slli  t1, a0, 3
    slli  t2, a0, 2
    add   t1, t1, t2
    add   t1, t1, s0
    lw    a1, RX_POH(t1)
    lw    a2, RX_POH + 8(t1)
    srli  a3, a2, 8
    andi  a3, a3, 0xFF
    bne   a3, zero, trace_first
    lbu   t3, TR_NONE(s2)
    addi  t3, t3, 1
    sb    t3, TR_NONE(s2)
    ecall

trace_first:
    andi  a4, a1, 0xFF
    lhu   t6, TR_COUNT(s2)
    lbu   t4, TR_KNOWN(s2)
    lbu   t5, TR_LAST(s2)

# byte in a4: check, append to the ring, count
trace_byte:
    beq   t4, zero, trace_store
    addi  t5, t5, 0x10
    andi  t5, t5, 0xFF
    beq   t5, a4, trace_store
    lbu   t3, TR_ERRORS(s2)
    addi  t3, t3, 1
    sb    t3, TR_ERRORS(s2)
trace_store:
    andi  t5, t6, 15
    add   t5, t5, s3
    sb    a4, 0(t5)
    addi  t6, t6, 1
    li    t4, 1
    mv    t5, a4
    addi  a3, a3, -1
    beq   a3, zero, trace_done

    # second byte of the frame
    lbu   t3, TR_TWO(s2)
    addi  t3, t3, 1
    sb    t3, TR_TWO(s2)
    srli  a4, a2, 16
    andi  a4, a4, 0xFF
    j     trace_byte

trace_done:
    sb    t4, TR_KNOWN(s2)
    sb    t5, TR_LAST(s2)
    sh    t6, TR_COUNT(s2)
    ecall

trace_forget:
    sb    zero, TR_KNOWN(s2)
    ecall
