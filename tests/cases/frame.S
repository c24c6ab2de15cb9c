# ----------------------------------------------------------------------------
# frame.S : receive half bookkeeping and section errors
# ----------------------------------------------------------------------------

.include "layout.S"

# A half counts as valid when its frame counter follows the last one, and
# neither it nor the half before saw the receiver out of frame. Every other
# routine reads the valid bit, so a half is never counted twice.
frame:
    li    s0, OHB_RX
    lw    t0, RX_COUNT(s0)
    lw    t1, RX_STATUS(s0)
    lw    t2, FRAME_LAST(zero)
    lw    t3, FRAME_FLAGS(zero)
    lw    t4, FRAME_TICKS(zero)
    addi  t4, t4, 1
    sw    t4, FRAME_TICKS(zero)
    beq   t0, t2, frame_stale

    # clean: consecutive and in frame
    sw    t0, FRAME_LAST(zero)
    addi  t2, t2, 1
    sub   t5, t0, t2
    sltu  t5, zero, t5
    andi  t1, t1, 1
    or    t5, t5, t1
    srli  t6, t3, 1
    or    t6, t6, t5
    xori  t6, t6, 1
    andi  t6, t6, 1
    slli  t5, t5, 1
    or    t5, t5, t6
    sw    t5, FRAME_FLAGS(zero)
    beq   t6, zero, frame_done

    # section errors
    lw    a0, RX_B1(s0)
    lw    a1, RX_B2(s0)
    lw    a2, B1_TOTAL(zero)
    lw    a3, B2_TOTAL(zero)
    lw    a4, FRAME_VALID(zero)
    add   a2, a2, a0
    add   a3, a3, a1
    addi  a4, a4, 1
    sw    a2, B1_TOTAL(zero)
    sw    a3, B2_TOTAL(zero)
    sw    a4, FRAME_VALID(zero)
    ecall

frame_stale:
    andi  t3, t3, 2
    sw    t3, FRAME_FLAGS(zero)
frame_done:
    ecall
