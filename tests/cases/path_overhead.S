# ----------------------------------------------------------------------------
# path_overhead.S : receive path overhead passed on to the transmit half
# ----------------------------------------------------------------------------

.include "layout.S"

# words 32 + 3k and 33 + 3k of channels 0 to 2 into rows 6 to 8
copy_poh:
    li    s0, OHB_RX
    li    s2, OHB_TX
    lw    t0, RX_POH(s0)
    lw    t1, RX_POH + 4(s0)
    lw    t2, RX_POH + 12(s0)
    lw    t3, RX_POH + 16(s0)
    lw    t4, RX_POH + 24(s0)
    lw    t5, RX_POH + 28(s0)
    sw    t0, 4 * 15(s2)
    sw    t1, 4 * 16(s2)
    sw    t2, 4 * 18(s2)
    sw    t3, 4 * 19(s2)
    sw    t4, 4 * 21(s2)
    sw    t5, 4 * 22(s2)
    ecall
