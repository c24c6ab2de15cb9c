# ----------------------------------------------------------------------------
# memory.S : upper data memory and close I/O loads
# ----------------------------------------------------------------------------

.include "layout.S"

.equ MEMORY_PATTERN, 0x5AC3A53C
.equ MEMORY_BIT,     0x00800000

# Stores eight words into the block of bank 1 that the entry index picks,
# then loads them back twice between EVENT_ARG and MAILBOX_IN loads. Seven
# words carry bit 23 and one does not, and every other bit is set in some
# and clear in others. The XOR of the twelve loads of a pass is MEMORY_BIT,
# and any other value is ORed into MEMORY_ERRORS.
memory:
    li    s1, IO
    lw    a0, EVENT_ARG(s1)
    lw    a1, MAILBOX_IN(s1)
    li    s0, MEMORY_BASE
    srli  t0, a0, 3
    andi  t0, t0, 0x3E0
    add   s0, s0, t0

    # block contents
    li    a2, MEMORY_PATTERN
    xor   a2, a2, a0
    xori  a3, a2, -1
    li    a4, MEMORY_BIT
    or    a5, a3, a4
    sw    a2, 0(s0)
    sw    a5, 4(s0)
    sw    a2, 8(s0)
    sw    a5, 12(s0)
    sw    a2, 16(s0)
    sw    a5, 20(s0)
    sw    a2, 24(s0)
    sw    a3, 28(s0)
    li    s2, 2
    li    s3, 0

    # loads first, results used several instructions later
memory_pass:
    lw    t0, 0(s0)
    lw    t1, EVENT_ARG(s1)
    lw    t2, 4(s0)
    lw    t3, MAILBOX_IN(s1)
    lw    t4, 8(s0)
    lw    t5, 12(s0)
    lw    t6, 16(s0)
    lw    a6, EVENT_ARG(s1)
    lw    a7, MAILBOX_IN(s1)
    lw    s4, 20(s0)
    lw    s5, 24(s0)
    lw    s6, 28(s0)
    xor   t0, t0, t1
    xor   t0, t0, t2
    xor   t0, t0, t3
    xor   t0, t0, t4
    xor   t0, t0, t5
    xor   t0, t0, t6
    xor   t0, t0, a6
    xor   t0, t0, a7
    xor   t0, t0, s4
    xor   t0, t0, s5
    xor   t0, t0, s6
    xor   t0, t0, a4
    or    s3, s3, t0
    addi  s2, s2, -1
    bne   s2, zero, memory_pass

    lw    t1, MEMORY_ERRORS(zero)
    or    t1, t1, s3
    sw    t1, MEMORY_ERRORS(zero)
    ecall
