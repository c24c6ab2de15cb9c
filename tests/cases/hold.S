# ----------------------------------------------------------------------------
# hold.S : two marks far apart in one event
# ----------------------------------------------------------------------------

.include "layout.S"

# The marks are about 90 cycles apart, so a core reset in between leaves
# only the first.
hold:
    li    t0, 1
    sw    t0, HOLD_BEGIN(zero)

    # A negative offset carries out of the low 12 address bits, which takes
    # the processor's second range check.
    li    t2, OHB_RX + 0x100
    lw    t3, -4(t2)

    li    t1, 16
hold_wait:
    addi  t1, t1, -1
    bne   t1, zero, hold_wait

    sw    t0, HOLD_END(zero)
    ecall
