# ----------------------------------------------------------------------------
# transmit.py : transmit path model, add bus to line
# ----------------------------------------------------------------------------

import sdh

# ----------------------------------------------------------------------------
# Expected byte kinds
# ----------------------------------------------------------------------------

# A frame byte is an int when exact, or one of these tuples:
#   ("either", variable, value_if_false, value_if_true)
#   ("sequence", strict)
#   ("rise", rise)               sequence number, rise from the frame before
#   ("relative", tag, value)     B3, exact up to one unknown XOR per tag
#   ("b1",) and ("b2",)          section parity, checked by rule
#   ("unknown",)

UNKNOWN = ("unknown",)
B1_RULE = ("b1",)
B2_RULE = ("b2",)

CLASS_NONE     = 0
CLASS_EXACT    = 1
CLASS_EITHER   = 2
CLASS_SEQUENCE = 3
CLASS_LOOSE    = 4
CLASS_RELATIVE = 5
CLASS_B1       = 6
CLASS_B2       = 7
CLASS_RISE     = 8

FIRST_POINTER  = "first pointer"
FIRST_COMPARED = 2
MARKER_ENTRY   = sdh.J0_INDEX
B3_SLIP_GROUPS = 3

# add_clk edges from an add byte's sample to its tx_data byte, and to the
# flip of the transmit toggle when that byte ends row 9's overhead
LATENCY        = 51
FLIP_DELAY     = 50

# pointer actions
NORMAL    = "normal"
INCREMENT = "inc"
DECREMENT = "dec"
NEW       = "new"

OVERHEAD_POSITIONS = [sdh.toh_position(row, column) for row in range(sdh.ROWS) for column in range(9)
                      if sdh.from_overhead_buffer(row, column)]


def either(variable, value_false, value_true):
    if value_false == value_true:
        return value_false
    return ("either", variable, value_false, value_true)


def marker_entry(frame):
    return frame * sdh.FRAME_BYTES + MARKER_ENTRY


# ----------------------------------------------------------------------------
# Line starts
# ----------------------------------------------------------------------------

class LineStart:
    """First frame that the transmit line sends after power-up or a reset.

    lost_from is the first add entry whose line byte the reset may cut, None
    at power-up. An inexact start may have come in any frame up to frame, so
    that frame is not modelled and the pointers settle in the next one.
    """

    def __init__(self, frame, lost_from=None, exact=True):
        self.frame = frame
        self.lost_from = lost_from
        self.exact = exact


# ----------------------------------------------------------------------------
# Pointer generator and path parity of one channel
# ----------------------------------------------------------------------------

class ChannelState:
    """Pointer value and action of the frame, and the running VC parity.

    known is false after an inexact start, until the next window's J1.
    """

    def __init__(self, channel, known=True):
        self.channel = channel
        self.value = 0
        self.mode = NORMAL
        self.known = known
        self.tag = None
        self.parity = 0
        self.count = -1
        self.expected_b3 = UNKNOWN

    def following_value(self):
        if self.mode == INCREMENT:
            return (self.value + 1) % sdh.POINTER_RANGE
        if self.mode == DECREMENT:
            return (self.value - 1) % sdh.POINTER_RANGE
        return self.value

    def decide(self, seen, h3_spe, stuff_spe):
        """Pointer action at the stuff byte, from the J1 of the window before.

        A justification wins over a moved J1, and is taken only from a
        channel whose J1 was seen, so the move goes out with NDF a frame later.
        """
        expected = self.following_value()
        self.value = expected
        self.mode = NORMAL
        if seen is None:
            return
        if h3_spe:
            self.mode = DECREMENT
        elif not stuff_spe:
            self.mode = INCREMENT
        elif seen != expected:
            self.value = seen
            self.mode = NEW

    def pointer(self):
        if self.mode == INCREMENT:
            return sdh.increment_bytes(self.value)
        if self.mode == DECREMENT:
            return sdh.decrement_bytes(self.value)
        if self.mode == NEW:
            return sdh.pointer_bytes(self.value, sdh.NDF_ENABLED)
        return sdh.pointer_bytes(self.value)


# ----------------------------------------------------------------------------
# Transmitter
# ----------------------------------------------------------------------------

class Transmitter:
    """Frame by frame model of tx_add, tx_pointer and tx_framer."""

    def __init__(self, au4_mask, enable_mask):
        self.channels = sdh.channel_plan(au4_mask)
        self.enabled = {c.number: bool(enable_mask >> c.number & 1) for c in self.channels}
        self.next_tag = 0

        # owner of every frame position: (channel, window index) or (channel, "h3")
        self.owner = [None] * sdh.FRAME_BYTES
        for channel in self.channels:
            for p, position in enumerate(channel.window):
                self.owner[position % sdh.FRAME_BYTES] = (channel, p)
            for position in channel.h3:
                self.owner[position] = (channel, "h3")

    def run(self, entries, overhead, starts):
        """Expected tx frames (lists of frame bytes), one per add frame.

        overhead(frame) gives the STM-1 #1 overhead bytes {(row, column): byte}
        from the transmit half, and starts lists the LineStart of the run.
        """
        frames = len(entries) // sdh.FRAME_BYTES
        starts = sorted(starts, key=lambda start: start.frame)
        restart = {start.frame: start for start in starts}
        lost = []
        for start in starts:
            if start.lost_from is not None:
                end = start.frame if start.exact else start.frame + 1
                lost.append((start.lost_from, end * sdh.FRAME_BYTES))

        states = {}
        output = []
        framed_from = 0
        settling = None
        first = False
        previous_sent = False
        previous_sequence = False

        for frame in range(frames):
            base = frame * sdh.FRAME_BYTES
            add = entries[base:base + sdh.FRAME_BYTES]
            start = restart.get(frame)
            if start is not None:
                states = {c.number: ChannelState(c, start.exact) for c in self.channels}
                framed_from = marker_entry(frame) + 1
                first = start.exact
                settling = None if start.exact else frame
            cut = self._cut(lost, base)
            if cut == 0 and start is None and settling != frame:
                output.append([UNKNOWN] * sdh.FRAME_BYTES)
                previous_sent = False
                previous_sequence = False
                continue

            modes = self._decide(states, entries, frame, framed_from, settling)
            line = self._line(add, states, frame, modes, overhead, first, settling)
            self._path_parity(states, add, line, modes)
            if first and start.lost_from is not None:
                self._slipped_b3(entries, frame, line)

            if frame == settling:
                line = [UNKNOWN] * sdh.FRAME_BYTES
            else:
                self._section_parity(line, frame, first, previous_sent)
                self._sequence(line, frame, previous_sequence)
            if cut is not None:
                line[cut:] = [UNKNOWN] * (sdh.FRAME_BYTES - cut)
            output.append(line)
            previous_sent = cut is None and frame != settling
            previous_sequence = carries_sequence(line)
            first = False
        return output

    # ------------------------------------------------------------------------
    # Frame parts
    # ------------------------------------------------------------------------

    @staticmethod
    def _cut(lost, base):
        """First frame position that a reset cuts, 0 for the whole frame."""
        cut = None
        for begin, end in lost:
            if begin < base + sdh.FRAME_BYTES and end > base:
                position = max(0, begin - base)
                cut = position if cut is None else min(cut, position)
        return cut

    def _seen(self, channel, entries, frame, framed_from):
        """Last J1 offset of the window that ends at this frame's stuff byte."""
        seen = None
        for p, position in enumerate(channel.window):
            if p % channel.width:
                continue
            entry = (frame - 1) * sdh.FRAME_BYTES + position
            if entry < framed_from or entry >= len(entries):
                continue
            _, spe, j1 = entries[entry]
            if spe and j1:
                seen = p // channel.width
        return seen

    def _decide(self, states, entries, frame, framed_from, settling):
        base = frame * sdh.FRAME_BYTES
        modes = {}
        for channel in self.channels:
            state = states[channel.number]
            h3_spe = entries[base + channel.h3[0]][1]
            stuff_spe = entries[base + channel.window[0]][1]
            seen = self._seen(channel, entries, frame, framed_from)
            if frame == settling or not state.known:
                # after an inexact start the pointer is known again from the
                # next window, with or without NDF
                if not (h3_spe == 0 and stuff_spe == 1):
                    raise ValueError("channel %d justifies while its pointer settles (frame %d)"
                                     % (channel.number, frame))
                if frame != settling:
                    if seen is None:
                        raise ValueError("channel %d has no J1 after a start (frame %d)"
                                         % (channel.number, frame))
                    state.value = seen
                    state.mode = NORMAL
                    state.known = True
                    modes[channel.number] = FIRST_POINTER
                    continue
                state.mode = NORMAL
            else:
                state.decide(seen, h3_spe, stuff_spe)
            modes[channel.number] = state.mode
        return modes

    def _line(self, add, states, frame, modes, overhead, first, settling):
        line = [value for value, _, _ in add]
        for row in range(sdh.ROWS):
            if row == sdh.POINTER_ROW:
                continue
            for position in range(row * sdh.ROW_BYTES, row * sdh.ROW_BYTES + sdh.TOH_BYTES):
                line[position] = 0x00
        for position in range(12):
            line[position] = sdh.A1
            line[12 + position] = sdh.A2

        # pointers, H3 and AU-AIS
        for channel in self.channels:
            state = states[channel.number]
            mode = modes[channel.number]
            if not self.enabled[channel.number]:
                for position in [channel.h1, channel.h2] + channel.h3 + [p for p, _ in channel.fill]:
                    line[position] = 0xFF
                for position in channel.window:
                    line[position % sdh.FRAME_BYTES] = 0xFF
                continue
            h1, h2 = state.pointer()
            if mode == FIRST_POINTER:
                ndf_h1, _ = sdh.pointer_bytes(state.value, sdh.NDF_ENABLED)
                h1 = either((FIRST_POINTER, frame, channel.number), h1, ndf_h1)
            line[channel.h1] = h1
            line[channel.h2] = h2
            for position, fill in channel.fill:
                line[position] = fill
            for position in channel.h3:
                line[position] = add[position][0] if mode == DECREMENT else 0x00

        # overhead bytes from the transmit half, zero in a first frame
        if frame != settling:
            values = overhead(frame)
            for row in range(sdh.ROWS):
                for column in range(9):
                    if sdh.from_overhead_buffer(row, column):
                        value = 0x00 if first else values.get((row, column), UNKNOWN)
                        line[sdh.toh_position(row, column)] = value
        return line

    def _path_parity(self, states, add, line, modes):
        # The first B3 after a start covers a VC seen only in part. Parity is
        # linear, so every later B3 of the channel differs by that same value.
        for position in range(sdh.FRAME_BYTES):
            owner = self.owner[position]
            if owner is None:
                continue
            channel, index = owner
            mode = modes[channel.number]
            if index == "h3":
                vc = mode == DECREMENT
            else:
                vc = not (mode == INCREMENT and index < channel.width)
            if not vc:
                continue
            state = states[channel.number]
            _, spe, j1 = add[position]
            if spe and j1 and index != "h3":
                if state.tag is None:
                    state.tag = self.next_tag
                    self.next_tag += 1
                state.expected_b3 = ("relative", state.tag, state.parity)
                state.parity = 0
                state.count = 0
            elif state.count >= 0:
                state.count += 1
                if state.count == channel.row_length and self.enabled[channel.number]:
                    line[position] = state.expected_b3
            sent = line[position]
            state.parity ^= sent if isinstance(sent, int) else sent[2]

    def _slipped_b3(self, entries, frame, line):
        """B3 bytes that a J1 seen before the C1 marker may have moved.

        Until the marker the counters run at the phase they had when the
        reset ended, so up to three TOH groups of the last row may be left
        out of the count, and the B3 of a J1 in that row lands up to three
        groups late in row 1.
        """
        previous = sdh.FRAME_BYTES * (frame - 1)
        for channel in self.channels:
            if not self.enabled[channel.number]:
                continue
            last_row = range(5 * channel.row_length, 6 * channel.row_length, channel.width)
            for p in last_row:
                _, spe, j1 = entries[previous + channel.window[p]]
                if not (spe and j1):
                    continue
                b3 = p + channel.row_length
                for index in range(b3, b3 + (B3_SLIP_GROUPS + 1) * channel.width):
                    line[channel.window[index] - sdh.FRAME_BYTES] = UNKNOWN

    @staticmethod
    def _section_parity(line, frame, first, previous_sent):
        """B1 restarts at zero with the line, B2 holds the bytes before it."""
        if first:
            line[sdh.B1_INDEX] = 0x00
            parity = UNKNOWN
        elif frame <= FIRST_COMPARED or not previous_sent:
            line[sdh.B1_INDEX] = UNKNOWN
            parity = UNKNOWN
        else:
            line[sdh.B1_INDEX] = B1_RULE
            parity = B2_RULE
        for j in range(12):
            line[sdh.B2_INDEX + j] = parity

    @staticmethod
    def _sequence(line, frame, previous_sequence):
        """Sequence bytes rise strictly only after a frame that carried them."""
        if frame > FIRST_COMPARED and previous_sequence:
            return
        for position in OVERHEAD_POSITIONS:
            if is_sequence(line[position]):
                line[position] = ("sequence", False)


def is_sequence(value):
    return isinstance(value, tuple) and value[0] in ("sequence", "rise")


def carries_sequence(line):
    return any(is_sequence(line[p]) for p in OVERHEAD_POSITIONS)


# ----------------------------------------------------------------------------
# Line expectation
# ----------------------------------------------------------------------------

def expectation(frames):
    """Per line byte (data, class, alternative or tag, scrambler byte)."""
    entries = []
    for line in frames:
        for position, value in enumerate(line):
            key = sdh.SCRAMBLER[position]
            if isinstance(value, int):
                entries.append((value ^ key, CLASS_EXACT, 0, key))
            elif value[0] == "either":
                entries.append((value[2] ^ key, CLASS_EITHER, value[3] ^ key, key))
            elif value[0] == "sequence":
                entries.append((0, CLASS_SEQUENCE if value[1] else CLASS_LOOSE, 0, key))
            elif value[0] == "rise":
                entries.append((0, CLASS_RISE, value[1], key))
            elif value[0] == "relative":
                entries.append((value[2] ^ key, CLASS_RELATIVE, value[1] & 0xFF, key))
            elif value[0] == "b1":
                entries.append((0, CLASS_B1, 0, key))
            elif value[0] == "b2":
                entries.append((0, CLASS_B2, 0, key))
            else:
                entries.append((0, CLASS_NONE, 0, key))
    return entries


def scrambled_line(frames, sequence=None, choices=None, offsets=None):
    """One line that the expectation allows, for checks of the model on itself."""
    output = bytearray()
    for index, line in enumerate(frames):
        plain = bytearray(sdh.FRAME_BYTES)
        for position, value in enumerate(line):
            if isinstance(value, tuple):
                kind = value[0]
                if kind == "either":
                    value = value[3] if (choices or {}).get(value[1]) else value[2]
                elif kind in ("sequence", "rise"):
                    value = (sequence or {}).get(index, 0)
                elif kind == "relative":
                    value = value[2] ^ (offsets or {}).get(value[1], 0)
                else:
                    value = 0
            plain[position] = value
        if index:
            previous = output[-sdh.FRAME_BYTES:]
            if not isinstance(line[sdh.B1_INDEX], int):
                plain[sdh.B1_INDEX] = sdh.b1_of(previous)
            lanes = sdh.b2_of(sdh.scramble(previous))
            for j in range(12):
                if not isinstance(line[sdh.B2_INDEX + j], int):
                    plain[sdh.B2_INDEX + j] = lanes[j]
        output += sdh.scramble(plain)
    return output
