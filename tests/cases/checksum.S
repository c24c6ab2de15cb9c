# ----------------------------------------------------------------------------
# checksum.S : fixed overhead words folded into one result
# ----------------------------------------------------------------------------

.include "layout.S"

# Reads three words of STM-1 #1 overhead chosen by the argument from a table
# in data memory and stores their checksum at CHECK_BASE + 4 * entry.
checksum:
    li    s0, OHB_RX
    li    s1, IO
    lw    a0, EVENT_ARG(s1)
    andi  a1, a0, 0xFF
    srli  a2, a0, 8
    andi  a2, a2, 0x7F
    slli  a1, a1, 2
    lw    t0, CHECK_TABLE(a1)

    andi  t1, t0, 0x7C
    srli  t2, t0, 8
    andi  t2, t2, 0x7C
    srli  t3, t0, 16
    andi  t3, t3, 0x7C
    add   t1, t1, s0
    add   t2, t2, s0
    add   t3, t3, s0
    lw    t4, 0(t1)
    lw    t5, 0(t2)
    lw    t6, 0(t3)
    slli  a3, t4, 1
    xor   a3, a3, t5
    add   a3, a3, t6
    xor   a3, a3, t0

    slli  a2, a2, 2
    sw    a3, CHECK_BASE(a2)
    ecall
