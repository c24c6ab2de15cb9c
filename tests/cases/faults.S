# ----------------------------------------------------------------------------
# faults.S : one aborting instruction per entry point
# ----------------------------------------------------------------------------

.include "layout.S"

# Each entry point runs into one fault. An instruction that does not abort
# falls through to fault_missed, which sets the bit of the argument in
# FAULT_MISSED.
fault_break:
    ebreak
    j     fault_missed

fault_illegal:
    .word 0x00000000
    j     fault_missed

fault_misaligned:
    lw    t0, FAULT_MISSED + 2(zero)
    j     fault_missed

# registers end at 0x3000_0014
fault_window:
    li    t0, IO
    lw    t1, 0x20(t0)
    j     fault_missed

fault_page:
    li    t0, IO
    sw    t0, 0x100(t0)
    j     fault_missed

# The target is two bytes into the jump that follows, so a JALR that
# drops bit 1 runs into fault_missed.
fault_target:
    auipc t0, 0
    jalr  zero, 10(t0)
    j     fault_missed

fault_missed:
    li    t0, IO
    lw    t1, EVENT_ARG(t0)
    andi  t1, t1, 0x1F
    li    t2, 1
    sll   t2, t2, t1
    lw    t3, FAULT_MISSED(zero)
    or    t3, t3, t2
    sw    t3, FAULT_MISSED(zero)
    ecall
