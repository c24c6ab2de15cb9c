# ----------------------------------------------------------------------------
# source.py : STM-4 line and add bus stimulus builder
# ----------------------------------------------------------------------------

import sdh

# ----------------------------------------------------------------------------
# Overhead content of the far end
# ----------------------------------------------------------------------------

J0_VALUE = 0x01
K1_VALUE = 0x21
K2_VALUE = 0x30
POH_FIXED = {2: 0x02, 3: 0x00, 4: 0x00, 6: 0x00, 7: 0x00, 8: 0x00}


def far_end_toh(row, column):
    """STM-1 #1 overhead byte that the far end sends (rows and columns from 0)."""
    if (row, column) == (0, 6):
        return J0_VALUE
    if (row, column) == (4, 3):
        return K1_VALUE
    if (row, column) == (4, 6):
        return K2_VALUE
    return (0x40 + row * 9 + column) & 0xFF


def trace_byte(channel, number):
    return (number % 16) << 4 | channel


def payload_byte(position, seed):
    """Payload byte at a frame position.

    The line carries a short pattern after scrambling, so the files
    compress, while the bytes before scrambling follow the scrambler.
    """
    key = (0x3C * seed + 0x40 * (position % 4)) & 0xFF
    return sdh.SCRAMBLER[position] ^ key


# ----------------------------------------------------------------------------
# VC byte source
# ----------------------------------------------------------------------------

class VcSource:
    """Continuous VC-3 or VC-4 stream of one channel, with POH and B3."""

    def __init__(self, channel, index, bus):
        self.channel = channel
        self.size = channel.size
        self.row = channel.row_length
        self.index = index
        self.number = -1
        self.parity = 0
        self.b3 = 0
        self.bus = bus
        self.b3_errors = {}

    def restart(self):
        self.index = 0

    def next(self, payload, may_start=True):
        i = self.index
        # an old VC that ends before a new data flag pointer is padded with zeros
        if i == 0 and not may_start:
            return 0x00, False
        row, column = divmod(i, self.row)
        if i == 0:
            self.b3 = self.parity
            self.parity = 0
            self.number += 1
            value = trace_byte(self.channel.number, self.number)
        elif i == self.row:
            if self.bus:
                value = 0xA5
            else:
                value = self.b3 ^ self.b3_errors.get(self.number, 0)
        elif column == 0 and row == 5:
            value = self.number & 0xFF
        elif column == 0:
            value = POH_FIXED[row] | (0x10 * self.channel.number if row == 2 else 0)
        elif self.channel.fixed_stuff(i):
            value = 0x00
        else:
            value = payload
        self.parity ^= value
        self.index = (i + 1) % self.size
        return value, i == 0


# ----------------------------------------------------------------------------
# Frame builder
# ----------------------------------------------------------------------------

class Stream:
    """Frames of one direction with pointer actions per channel and frame.

    Actions: "inc", "dec", "inc_first", "dec_first", "invalid", "ais",
    ("ndf", value), ("jump", value), ("ndf_invalid", value) and
    ("pointer", value). The last two send NDF with a value past 782, or
    NDF normal with any value, and keep the VC where it was.
    """

    def __init__(self, au4_mask, frames, seed, pointers, actions=None, bus=False):
        self.au4_mask = au4_mask
        self.frames = frames
        self.bus = bus
        self.seed = seed
        self.channels = sdh.channel_plan(au4_mask)
        self.actions = actions or {}
        self.b3_errors = {}
        self.line_errors = []
        self.bad_framing = set()
        self.sources = {}
        self.pointer = {}
        for channel in self.channels:
            value = pointers[channel.number]
            start = (channel.size - channel.j1_position(value)) % channel.size
            self.sources[channel.number] = VcSource(channel, start, bus)
            self.pointer[channel.number] = value

        # frame -1 only supplies rows 1 to 3 of frame 0
        total = (frames + 2) * sdh.FRAME_BYTES
        self.data = bytearray(total)
        self.spe = bytearray(total)
        self.j1 = bytearray(total)
        self.built = False

    # ------------------------------------------------------------------------
    # Placement
    # ------------------------------------------------------------------------

    def _place(self, base, position, value, spe, j1=False):
        self.data[base + position] = value
        self.spe[base + position] = spe
        self.j1[base + position] = 1 if j1 else 0

    def _window(self, frame, channel):
        source = self.sources[channel.number]
        number = channel.number
        base = (frame + 1) * sdh.FRAME_BYTES
        action = self.actions.get((number, frame))
        kind, moved = action if isinstance(action, tuple) else (action, None)
        justification = kind[:3] if kind in ("inc", "dec", "inc_first", "dec_first") else None
        width = channel.width
        pointer = self.pointer[number]

        if kind == "ais":
            for position in [channel.h1, channel.h2] + channel.h3 + channel.window:
                self._place(base, position, 0xFF, 0)
            for position, _ in channel.fill:
                self._place(base, position, 0xFF, 0)
            return

        for position, value in channel.fill:
            self._place(base, position, value, 0)

        first = 0
        if justification == "inc":
            h1, h2 = sdh.increment_bytes(pointer)
            pointer = (pointer + 1) % sdh.POINTER_RANGE
        elif justification == "dec":
            h1, h2 = sdh.decrement_bytes(pointer)
            pointer = (pointer - 1) % sdh.POINTER_RANGE
        elif kind == "invalid":
            h1, h2 = sdh.pointer_bytes(pointer, ndf=0)
        elif kind == "ndf_invalid":
            h1, h2 = sdh.pointer_bytes(moved, sdh.NDF_ENABLED)
            moved = None
        elif kind == "pointer":
            h1, h2 = sdh.pointer_bytes(moved)
            moved = None
        elif kind in ("ndf", "jump"):
            pointer = moved
            h1, h2 = sdh.pointer_bytes(pointer, sdh.NDF_ENABLED if kind == "ndf" else sdh.NDF_NORMAL)
        else:
            h1, h2 = sdh.pointer_bytes(pointer)
        self._place(base, channel.h1, h1, 0)
        self._place(base, channel.h2, h2, 0)

        # The _first kinds flag only the group's first byte as VC
        # (decrement) or as stuff (increment).
        for k, position in enumerate(channel.h3):
            if justification == "dec":
                value, j1 = source.next(payload_byte(position, self.seed))
                self._place(base, position, value, 0 if kind == "dec_first" and k else 1, j1)
            else:
                self._place(base, position, 0x00, 0)

        if justification == "inc":
            for p in range(width):
                self._place(base, channel.window[p], 0x00, 1 if kind == "inc_first" and p else 0)
            first = width

        restart = None
        if moved is not None:
            restart = channel.j1_position(pointer)
        self.pointer[number] = pointer

        for p in range(first, channel.size):
            if p == restart:
                source.restart()
            position = channel.window[p]
            value, j1 = source.next(payload_byte(position % sdh.FRAME_BYTES, self.seed),
                                    restart is None or p >= restart)
            self._place(base, position, value, 1, j1)

    def _overhead(self, frame):
        base = (frame + 1) * sdh.FRAME_BYTES
        if self.bus:
            for row in range(sdh.ROWS):
                start = base + row * sdh.ROW_BYTES
                self.data[start:start + sdh.TOH_BYTES] = bytes([0xC3]) * sdh.TOH_BYTES
            self.j1[base + sdh.J0_INDEX] = 1
            return

        for position in range(12):
            self.data[base + position] = sdh.A1
            self.data[base + 12 + position] = sdh.A2
        if frame in self.bad_framing:
            for position in range(24):
                self.data[base + position] ^= 0xFF
        for row in range(sdh.ROWS):
            for column in range(9):
                if sdh.from_overhead_buffer(row, column):
                    self.data[base + sdh.toh_position(row, column)] = far_end_toh(row, column)

    def build(self):
        if self.built:
            return
        for number, errors in self.b3_errors.items():
            self.sources[number].b3_errors.update(errors)
        for frame in range(-1, self.frames):
            self._overhead(frame)
            for channel in self.channels:
                self._window(frame, channel)
        self.built = True

    # ------------------------------------------------------------------------
    # Outputs
    # ------------------------------------------------------------------------

    def frame_content(self, frame):
        base = (frame + 1) * sdh.FRAME_BYTES
        return self.data[base:base + sdh.FRAME_BYTES]

    def line(self):
        """Scrambled line bytes with B1, B2 and line errors, frames 0 on."""
        self.build()
        output = bytearray()
        previous_scrambled = None
        previous_plain = None
        for frame in range(self.frames):
            plain = bytearray(self.frame_content(frame))
            if previous_scrambled is not None:
                plain[sdh.B1_INDEX] = sdh.b1_of(previous_scrambled)
                lanes = sdh.b2_of(previous_plain)
                for j in range(12):
                    plain[sdh.B2_INDEX + j] = lanes[j]
            scrambled = sdh.scramble(plain)
            previous_scrambled = scrambled
            previous_plain = plain
            output += scrambled
        for frame, position, mask in self.line_errors:
            output[frame * sdh.FRAME_BYTES + position] ^= mask
        return output

    def bus_entries(self):
        """Add bus entries (data, spe, j1), frames 0 on."""
        self.build()
        start = sdh.FRAME_BYTES
        end = start + self.frames * sdh.FRAME_BYTES
        return list(zip(self.data[start:end], self.spe[start:end], self.j1[start:end]))
