# ----------------------------------------------------------------------------
# layout.S : address map and data memory of the routines
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# I/O bus
# ----------------------------------------------------------------------------

.equ OHB_RX,         0x10000000
.equ OHB_TX,         0x20000000
.equ IO,             0x30000000
.equ SCHEDULE,       0x40000000

.equ EVENT_ARG,      0x00
.equ LINE_STATUS,    0x04
.equ CPU_ALARM,      0x08
.equ MAILBOX_OUT,    0x0C
.equ MAILBOX_IN,     0x10
.equ FRAME_COUNT,    0x14

.equ DEFECT_MASK,    0x3

# ----------------------------------------------------------------------------
# Receive half, byte offsets
# ----------------------------------------------------------------------------

.equ RX_POH,         4 * 32
.equ RX_B1,          4 * 96
.equ RX_B2,          4 * 97
.equ RX_B3,          4 * 98
.equ RX_POINTER,     4 * 110
.equ RX_STATUS,      4 * 122
.equ RX_COUNT,       4 * 127

# ----------------------------------------------------------------------------
# Data memory, byte addresses
# ----------------------------------------------------------------------------

.equ FRAME_LAST,     0x000
.equ FRAME_FLAGS,    0x004
.equ FRAME_TICKS,    0x008
.equ FRAME_VALID,    0x00C
.equ B1_TOTAL,       0x010
.equ B2_TOTAL,       0x014
.equ CHANNEL_BASE,   0x020
.equ TRACE_BASE,     0x080
.equ CLEAR_END,      0x0E0
.equ MEMORY_ERRORS,  0x0E0
.equ FAULT_MISSED,   0x0E4
.equ HOLD_BEGIN,     0x0E8
.equ HOLD_END,       0x0EC
.equ TRACE_RING,     0x100
.equ BYPASS_BASE,    0x200
.equ CHECK_BASE,     0x280
.equ CHECK_TABLE,    0x480
.equ HOST_AREA,      0x800
.equ MEMORY_BASE,    0xC00

# channel block, 8 bytes per channel
.equ CH_B3,          0
.equ CH_INC,         2
.equ CH_DEC,         3
.equ CH_NDF,         4
.equ CH_AIS,         5
.equ CH_LOP,         6
.equ CH_STATE,       7

# trace block, 8 bytes per channel
.equ TR_LAST,        0
.equ TR_KNOWN,       1
.equ TR_ERRORS,      2
.equ TR_NONE,        3
.equ TR_TWO,         4
.equ TR_COUNT,       6
