# ----------------------------------------------------------------------------
# bypass.S : I/O loads against dependent operations
# ----------------------------------------------------------------------------

.include "layout.S"

# Every result depends on an I/O load and on a register written close to it.
# Results go to BYPASS_BASE + 32 * argument.
bypass:
    li    s0, OHB_RX
    li    s1, IO
    li    s3, SCHEDULE
    lw    a0, EVENT_ARG(s1)
    andi  a7, a0, 3
    slli  a7, a7, 5
    addi  a7, a7, BYPASS_BASE

    # back-to-back I/O loads, each used at once
    lw    t0, 0(s0)
    addi  t1, t0, 1
    lw    t2, EVENT_ARG(s1)
    xor   t3, t2, t1
    lw    t4, 0(s3)
    add   t3, t3, t4
    lw    t5, MAILBOX_IN(s1)
    sub   t3, t5, t3
    sw    t3, 0(a7)

    # write x5, I/O load, other, read x5
    li    t0, 0x1234
    lw    t1, 4 * 1(s0)
    addi  t2, a7, 7
    add   t4, t0, t1
    sw    t4, 4(a7)

    # write x5, I/O load, read x5 at once
    li    t0, 0x5678
    lw    t1, 4 * 6(s0)
    sub   t4, t1, t0
    sw    t4, 8(a7)

    # write x5, other, I/O load, two others, read x5
    li    t0, 0x0F0F
    addi  t3, t0, 3
    lw    t1, 4(s3)
    xori  t2, t3, 0x55
    or    t6, t2, t3
    and   t4, t0, t1
    add   t4, t4, t6
    sw    t4, 12(a7)

    # two I/O loads, the second feeding a branch
    lw    t1, 4 * 4(s0)
    lw    t2, EVENT_ARG(s1)
    andi  t2, t2, 1
    beq   t2, zero, bypass_even
    xori  t1, t1, -1
bypass_even:
    sw    t1, 16(a7)

    # DMEM load against a result of the I/O load before it
    lw    t0, MAILBOX_IN(s1)
    lw    t1, 16(a7)
    add   t2, t0, t1
    sw    t2, 20(a7)
    ecall
