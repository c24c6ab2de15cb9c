# ----------------------------------------------------------------------------
# copy.S : receive overhead passed on to the transmit half
# ----------------------------------------------------------------------------

.include "layout.S"

# rows 2 and 3
copy_rsoh:
    li    s0, OHB_RX
    li    s2, OHB_TX
    lw    t0, 4 * 3(s0)
    lw    t1, 4 * 4(s0)
    lw    t2, 4 * 5(s0)
    lw    t3, 4 * 6(s0)
    lw    t4, 4 * 7(s0)
    lw    t5, 4 * 8(s0)
    sw    t0, 4 * 3(s2)
    sw    t1, 4 * 4(s2)
    sw    t2, 4 * 5(s2)
    sw    t3, 4 * 6(s2)
    sw    t4, 4 * 7(s2)
    sw    t5, 4 * 8(s2)
    ecall

# row 5 column 9, rows 6 to 8, row 9 column 9
copy_msoh:
    li    s0, OHB_RX
    li    s2, OHB_TX
    lw    t0, 4 * 14(s0)
    lw    t1, 4 * 15(s0)
    lw    t2, 4 * 16(s0)
    lw    t3, 4 * 17(s0)
    lw    t4, 4 * 18(s0)
    lw    t5, 4 * 19(s0)
    sw    t0, 4 * 14(s2)
    sw    t1, 4 * 15(s2)
    sw    t2, 4 * 16(s2)
    sw    t3, 4 * 17(s2)
    sw    t4, 4 * 18(s2)
    sw    t5, 4 * 19(s2)
    lw    t0, 4 * 20(s0)
    lw    t1, 4 * 21(s0)
    lw    t2, 4 * 22(s0)
    lw    t3, 4 * 23(s0)
    lw    t4, 4 * 26(s0)
    sw    t0, 4 * 20(s2)
    sw    t1, 4 * 21(s2)
    sw    t2, 4 * 22(s2)
    sw    t3, 4 * 23(s2)
    sw    t4, 4 * 26(s2)
    ecall
