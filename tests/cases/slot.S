# ----------------------------------------------------------------------------
# slot.S : entry index and frame count into row 9 of the transmit half
# ----------------------------------------------------------------------------

.include "layout.S"

# Each event waits until about ten cycles before its slot ends, so a
# transmit copy that starts at its ECALL runs on into the next event.

# entry index into row 9 column 9
slot_index:
    li    s1, IO
    li    s2, OHB_TX
    lw    a0, EVENT_ARG(s1)
    srli  a0, a0, 8
    sw    a0, 4 * 26(s2)
    li    t0, 18
    j     slot_wait

# entry index as above, and the frame count into row 9 columns 5 to 8
slot_count:
    li    s1, IO
    li    s2, OHB_TX
    lw    a0, EVENT_ARG(s1)
    lw    a1, FRAME_COUNT(s1)
    srli  a0, a0, 8
    sw    a0, 4 * 26(s2)
    andi  a1, a1, 0xFF
    slli  t1, a1, 8
    or    a1, a1, t1
    slli  t1, a1, 16
    or    a1, a1, t1
    sw    a1, 4 * 25(s2)
    li    t0, 17

slot_wait:
    addi  t0, t0, -1
    bne   t0, zero, slot_wait
    ecall
