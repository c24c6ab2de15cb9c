# ----------------------------------------------------------------------------
# overhead.S : sequence number and K1/K2 into the transmit half
# ----------------------------------------------------------------------------

.include "layout.S"

# The sequence number goes into row 1 columns 8 and 9, row 5 columns 5 and 8,
# and row 9 columns 2 and 5 of STM-1 #1. Each pair shares a B2 lane, so the
# number cancels in B1 and B2 and the parity bytes stay predictable.
overhead:
    li    s0, OHB_RX
    li    s1, IO
    li    s2, OHB_TX
    lw    a0, FRAME_COUNT(s1)
    lw    a1, LINE_STATUS(s1)
    andi  a0, a0, 0xFF
    andi  a1, a1, DEFECT_MASK
    slli  a2, a0, 8
    slli  a3, a0, 24

    # row 1
    lw    t0, 4 * 1(s0)
    lw    t1, 4 * 2(s0)
    slli  t0, t0, 8
    srli  t0, t0, 8
    or    t0, t0, a3
    andi  t1, t1, -256
    or    t1, t1, a0
    sw    t0, 4 * 1(s2)
    sw    t1, 4 * 2(s2)

    # row 5, K1 passed on, K2 with MS-RDI while the receiver is in defect
    lw    t2, 4 * 12(s0)
    lw    t3, 4 * 13(s0)
    sw    t2, 4 * 12(s2)
    srli  t4, t3, 16
    andi  t4, t4, 0xFF
    beq   a1, zero, overhead_k2
    andi  t4, t4, 0xF8
    ori   t4, t4, 0x06
overhead_k2:
    slli  t4, t4, 16
    li    t6, 0xFF00
    and   t3, t3, t6
    or    t3, t3, t4
    or    t3, t3, a0
    or    t3, t3, a3
    sw    t3, 4 * 13(s2)

    # row 9
    lw    t0, 4 * 24(s0)
    lw    t1, 4 * 25(s0)
    li    t6, 0xFFFF00FF
    and   t0, t0, t6
    or    t0, t0, a2
    andi  t1, t1, -256
    or    t1, t1, a0
    sw    t0, 4 * 24(s2)
    sw    t1, 4 * 25(s2)
    ecall
