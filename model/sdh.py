# ----------------------------------------------------------------------------
# sdh.py : STM-4 frame geometry, scrambler, parity and pointers
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Frame geometry
# ----------------------------------------------------------------------------

ROWS          = 9
ROW_BYTES     = 1080
FRAME_BYTES   = ROWS * ROW_BYTES
TOH_BYTES     = 36
STM1_COUNT    = 4
CHANNELS      = 12

A1            = 0xF6
A2            = 0x28
J0_INDEX      = 24
B1_INDEX      = 1 * ROW_BYTES
B2_INDEX      = 4 * ROW_BYTES
POINTER_ROW   = 3

AU4_H1_FILL   = 0x93
AU4_H2_FILL   = 0xFF

NDF_NORMAL    = 0x6
NDF_ENABLED   = 0x9
SS_BITS       = 0x2
POINTER_RANGE = 783
I_BITS        = 0x2AA
D_BITS        = 0x155


def byte_index(stm1, column):
    return 4 * column + stm1


def is_toh(position):
    return position % ROW_BYTES < TOH_BYTES


def is_rsoh(position):
    return position < 3 * ROW_BYTES and is_toh(position)


def toh_position(row, column):
    """Frame position of an STM-1 #1 overhead byte."""
    return row * ROW_BYTES + byte_index(0, column)


def from_overhead_buffer(row, column):
    """STM-1 #1 overhead bytes that the routines supply on transmit."""
    if row == 0 and column < 6:
        return False
    return row != POINTER_ROW and (row, column) != (1, 0) and not (row == 4 and column < 3)


# ----------------------------------------------------------------------------
# Scrambler 1 + x^6 + x^7
# ----------------------------------------------------------------------------

def _scrambler_sequence():
    state = 0x7F
    sequence = []
    for _ in range(FRAME_BYTES - TOH_BYTES):
        value = 0
        for _ in range(8):
            bit = (state >> 6) & 1
            value = (value << 1) | bit
            feedback = bit ^ ((state >> 5) & 1)
            state = ((state << 1) | feedback) & 0x7F
        sequence.append(value)
    return sequence


_SEQUENCE = _scrambler_sequence()
SCRAMBLER = bytes([0] * TOH_BYTES + _SEQUENCE)


def scramble(frame):
    return bytes(value ^ key for value, key in zip(frame, SCRAMBLER))


# ----------------------------------------------------------------------------
# Parity
# ----------------------------------------------------------------------------

def bip8(values):
    parity = 0
    for value in values:
        parity ^= value
    return parity


def b1_of(scrambled_frame):
    return bip8(scrambled_frame)


def b2_of(frame):
    """BIP-96 of a frame before scrambling, RSOH excluded."""
    lanes = [0] * 12
    for position, value in enumerate(frame):
        if value and not is_rsoh(position):
            lanes[position % ROW_BYTES % 12] ^= value
    return lanes


def bit_errors(expected, received):
    return bin((expected ^ received) & 0xFF).count("1")


# ----------------------------------------------------------------------------
# Pointer words
# ----------------------------------------------------------------------------

def ndf_matches(ndf, pattern):
    """NDF counts as a pattern when at least 3 of its 4 bits match."""
    return bin((ndf ^ pattern) & 0xF).count("1") <= 1


def pointer_bytes(value, ndf=NDF_NORMAL):
    word = (ndf << 12) | (SS_BITS << 10) | (value & 0x3FF)
    return word >> 8, word & 0xFF


def increment_bytes(value):
    return pointer_bytes(value ^ I_BITS)


def decrement_bytes(value):
    return pointer_bytes(value ^ D_BITS)


# ----------------------------------------------------------------------------
# Channel layout
# ----------------------------------------------------------------------------

class Channel:
    """Payload window of one AU-3 or AU-4, positions relative to a frame."""

    def __init__(self, number, au4):
        self.number = number
        self.au4 = au4
        self.stm1 = number // 3
        stm1 = self.stm1
        if au4:
            self.width = 3
            self.row_length = 261
            columns = [9 + j for j in range(261)]
            self.h1 = POINTER_ROW * ROW_BYTES + byte_index(stm1, 0)
            self.h2 = POINTER_ROW * ROW_BYTES + byte_index(stm1, 3)
            self.h3 = [POINTER_ROW * ROW_BYTES + byte_index(stm1, c) for c in (6, 7, 8)]
            self.fill = [(POINTER_ROW * ROW_BYTES + byte_index(stm1, c), AU4_H1_FILL) for c in (1, 2)]
            self.fill += [(POINTER_ROW * ROW_BYTES + byte_index(stm1, c), AU4_H2_FILL) for c in (4, 5)]
        else:
            tributary = number % 3
            self.width = 1
            self.row_length = 87
            columns = [9 + tributary + 3 * j for j in range(87)]
            self.h1 = POINTER_ROW * ROW_BYTES + byte_index(stm1, tributary)
            self.h2 = POINTER_ROW * ROW_BYTES + byte_index(stm1, 3 + tributary)
            self.h3 = [POINTER_ROW * ROW_BYTES + byte_index(stm1, 6 + tributary)]
            self.fill = []
        self.size = 9 * self.row_length

        # window positions run from row 4 of one frame into row 3 of the next
        self.window = [(POINTER_ROW + p // self.row_length) * ROW_BYTES
                       + byte_index(stm1, columns[p % self.row_length])
                       for p in range(self.size)]

    def j1_position(self, pointer):
        return self.width * pointer

    def fixed_stuff(self, index):
        """VC-3 columns 30 and 59 carry fixed stuff."""
        return not self.au4 and index % 87 in (29, 58)


def channel_plan(au4_mask):
    """Channels that exist for an AU-4 mask (bit s set: STM-1 s is an AU-4)."""
    plan = []
    for stm1 in range(STM1_COUNT):
        if au4_mask >> stm1 & 1:
            plan.append(Channel(3 * stm1, True))
        else:
            plan.extend(Channel(3 * stm1 + t, False) for t in range(3))
    return plan
