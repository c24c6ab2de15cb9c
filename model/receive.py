# ----------------------------------------------------------------------------
# receive.py : receive path model, line to drop bus
# ----------------------------------------------------------------------------

import sdh

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

PATTERN       = bytes([sdh.A1] * 12 + [sdh.A2] * 12)
BAD_TO_OOF    = 4
AIS_TO_AIS    = 3
EQUAL_TO_NEW  = 3
INVALID_TO_LOP = 8
ADJUST_GAP    = 3
LOF_FRAMES    = 24
VC3_COLUMNS   = 87

NORM = 0
LOP  = 1
AIS  = 2

CHECK_NONE    = 0
CHECK_DATA    = 1
CHECK_ALL     = 3


# ----------------------------------------------------------------------------
# Pointer interpreter of one channel
# ----------------------------------------------------------------------------

class PointerState:

    def __init__(self, channel):
        self.channel = channel
        self.reset()

    def reset(self):
        self.state = LOP
        self.value = 0
        self.candidate = None
        self.equal = 0
        self.invalid = 0
        self.ndf_run = 0
        self.ais = 0
        self.last_adjust = -100
        self.flags = 0
        self.justification = None
        self.clear_parity()

    def clear_parity(self):
        self.parity = 0
        self.count = -1
        self.parity_valid = False
        self.check_b3 = False
        self.expected_b3 = 0

    def _adjustment(self, frame, value):
        """Majority of inverted I or D bits: increment or decrement."""
        if self.state != NORM or value == self.value or frame - self.last_adjust <= ADJUST_GAP:
            return False
        inverted_i = bin((value ^ self.value) & sdh.I_BITS).count("1")
        inverted_d = bin((value ^ self.value) & sdh.D_BITS).count("1")
        if inverted_i >= 3 and inverted_d < 3:
            self.value = (self.value + 1) % sdh.POINTER_RANGE
            self.justification = "inc"
            self.flags = 1
        elif inverted_d >= 3 and inverted_i < 3:
            self.value = (self.value - 1) % sdh.POINTER_RANGE
            self.justification = "dec"
            self.flags = 2
        else:
            return False
        self.last_adjust = frame
        return True

    def interpret(self, frame, h1, h2):
        """Apply one frame's pointer, return the flags increment/decrement/NDF.

        Invalid pointers and NDF_enable pointers are counted apart, as in
        ITU-T G.783 Annex C. A new value with NDF normal is an invalid
        pointer as well, and one NDF_enable ends a run of invalid pointers.
        """
        word = h1 << 8 | h2
        ndf = word >> 12
        value = word & 0x3FF
        in_range = value < sdh.POINTER_RANGE
        normal = sdh.ndf_matches(ndf, sdh.NDF_NORMAL)
        enabled = sdh.ndf_matches(ndf, sdh.NDF_ENABLED)
        self.justification = None
        self.flags = 0
        previous = self.state
        ndf_run = 0

        if word == 0xFFFF:
            self.ais += 1
            self.equal = 0
            self.invalid = 0
            if self.ais >= AIS_TO_AIS and self.state != AIS:
                self.state = AIS
        elif enabled and in_range and self.state != LOP:
            self.ais = 0
            self.equal = 0
            self.invalid = 0
            ndf_run = self.ndf_run + 1
            self.state = NORM
            self.value = value
            self.last_adjust = frame
            self.flags = 4
        elif normal and self._adjustment(frame, value):
            self.ais = 0
            self.invalid = 0
            self.equal = 0
        elif normal and in_range:
            self.ais = 0
            if self.state == NORM and value == self.value:
                self.equal = 0
                self.invalid = 0
            else:
                if value == self.candidate:
                    self.equal += 1
                else:
                    self.candidate = value
                    self.equal = 1
                if self.state == NORM:
                    self.invalid += 1
                else:
                    self.invalid = 0

                # acceptance wins over LOP at an eighth invalid pointer
                if self.equal >= EQUAL_TO_NEW:
                    self.state = NORM
                    self.value = value
                    self.equal = 0
                    self.invalid = 0
        else:
            self.ais = 0
            self.equal = 0
            self.invalid += 1

        self.ndf_run = ndf_run
        if (self.invalid >= INVALID_TO_LOP or self.ndf_run >= INVALID_TO_LOP) and self.state != LOP:
            self.state = LOP
            self.invalid = 0
            self.ndf_run = 0
        if self.state != NORM or previous != NORM:
            self.clear_parity()
        return self.flags


# ----------------------------------------------------------------------------
# Receiver
# ----------------------------------------------------------------------------

class Receiver:
    """Byte by byte model of rx_framer, rx_pointer and rx_capture."""

    def __init__(self, au4_mask, enable_mask):
        self.au4_mask = au4_mask
        self.enable_mask = enable_mask
        self._layout()
        self.reset()

    def _layout(self):
        self.channels = sdh.channel_plan(self.au4_mask)
        self.owner = [None] * sdh.FRAME_BYTES
        self.pointer_byte = {}
        self.h3_owner = {}
        for channel in self.channels:
            for p, position in enumerate(channel.window):
                self.owner[position % sdh.FRAME_BYTES] = (channel.number, p)
            self.pointer_byte[channel.h1] = (channel.number, 1)
            self.pointer_byte[channel.h2] = (channel.number, 2)
            for position in channel.h3:
                self.h3_owner[position] = channel.number
        self.by_number = {channel.number: channel for channel in self.channels}

    def configure(self, au4_mask, enable_mask):
        """Arrival of a line configuration in the receive domain.

        A channel whose enable bit or whose STM-1's AU-4 bit changes starts
        again in LOP, and every other channel keeps its state.
        """
        before = self.pointers
        changed = {number for number in range(sdh.CHANNELS)
                   if (self.enable_mask ^ enable_mask) >> number & 1
                   or (self.au4_mask ^ au4_mask) >> (number // 3) & 1}
        self.au4_mask = au4_mask
        self.enable_mask = enable_mask
        self._layout()
        self.pointers = {}
        for channel in self.channels:
            number = channel.number
            if number in before and number not in changed:
                self.pointers[number] = before[number]
                continue
            self.pointers[number] = PointerState(channel)
            if self._enabled(number) and self.level_at(("state", number), self.entry) != LOP:
                self.changes.append((self.entry, ("state", number, LOP)))

    def reset(self):
        self.state = "search"
        self.phase = None
        self.bad = 0
        self.history = bytearray(24)
        self.pointers = {c.number: PointerState(c) for c in self.channels}
        self.h1 = {}
        self.frame_counter = 0
        self.armed = False
        self.oof_seen = False
        self.acquired_frame = None
        self.frame_index = 0
        self.parity_valid = False
        self.b1_frame = 0
        self.b2_frame = [0] * 12
        self.expected_b1 = None
        self.expected_b2 = None
        self.oof = True
        self.lof = False
        self.persist = 0
        self.counting = False
        self._new_frame_status()

    def _new_frame_status(self):
        self.b1_errors = 0
        self.b2_errors = 0
        self.b3_errors = {number: 0 for number in range(sdh.CHANNELS)}
        self.j1_bytes = {number: [] for number in range(sdh.CHANNELS)}
        self.flags = {number: 0 for number in range(sdh.CHANNELS)}
        self.toh = {}
        self.poh = {}

    def _enabled(self, number):
        return self.enable_mask >> number & 1

    # ------------------------------------------------------------------------
    # Capture
    # ------------------------------------------------------------------------

    def _capture(self, entry):
        """Status of the armed frame, written at the next frame start.

        The frame's bytes go to half frame_counter % 2 as they pass, so a
        frame cut short by OOF leaves the rest of that half as it was.
        """
        half = self.frame_counter % 2
        words = self.halves[half]
        lanes = {(row * 3 + column // 4, column % 4): value for (row, column), value in self.toh.items()}
        lanes.update(self.poh)
        for number in range(sdh.CHANNELS):
            lanes[(34 + 3 * number, 1)] = min(len(self.j1_bytes[number]), 2)
        for (word, lane), value in lanes.items():
            shift = 8 * lane
            words[word] = (words.get(word, 0) & ~(0xFF << shift)) | value << shift
            self.written[half].add((word, lane))
        self.frame_counter = (self.frame_counter + 1) & 0xFFFFFFFF
        words[96] = self.b1_errors
        words[97] = self.b2_errors
        for number in range(sdh.CHANNELS):
            pointer = self.pointers.get(number)
            errors = self.b3_errors.get(number, 0)
            words[98 + number] = errors
            status = 0
            if pointer is not None and self._enabled(number):
                status = pointer.value | pointer.state << 10 | self.flags[number] << 12
                status |= 1 << 15
            status |= (self.frame_counter & 0xF) << 16
            words[110 + number] = status
        words[122] = (1 if self.oof_seen else 0) | (self.frame_counter & 0xFF) << 8
        words[127] = self.frame_counter
        unknown = {}
        places = [(row * 3 + column // 4, column % 4) for row in range(sdh.ROWS) for column in range(9)]
        places += [(word, lane) for word in range(32, 32 + 3 * sdh.CHANNELS) for lane in range(4)]
        for word, lane in places:
            if (word, lane) not in self.written[half]:
                unknown[word] = unknown.get(word, 0) | 0xFF << 8 * lane
        self.frames.append({"entry": entry, "words": dict(words), "half": half,
                            "oof_seen": self.oof_seen, "unknown": unknown})

    # ------------------------------------------------------------------------
    # Payload byte
    # ------------------------------------------------------------------------

    def _payload(self, position, data):
        owner = self.owner[position]
        if owner is None:
            return 0, 0
        number, p = owner
        channel = self.by_number[number]
        pointer = self.pointers[number]
        if not self._enabled(number) or pointer.state != NORM:
            return 0, 0
        if pointer.justification == "inc" and p < channel.width:
            return 0, 0
        j1 = p == channel.j1_position(pointer.value)
        if p % channel.width == 0:
            row, column = divmod(p // channel.width, VC3_COLUMNS)
            if column == pointer.value % VC3_COLUMNS:
                self._path_overhead(number, (row - pointer.value // VC3_COLUMNS) % sdh.ROWS, data)
        self._parity(number, pointer, channel, data, j1)
        return 1, 1 if j1 else 0

    def _path_overhead(self, number, row, data):
        """POH byte of a channel in NORM, written as it passes. A second J1
        in one frame goes to lane 2 of the third word."""
        base = 32 + 3 * number
        if row == 0 and self.j1_bytes[number]:
            self.poh[(base + 2, 2)] = data
        else:
            self.poh[(base + row // 4, row % 4)] = data

    def _parity(self, number, pointer, channel, data, j1):
        if j1:
            pointer.check_b3 = pointer.parity_valid
            pointer.expected_b3 = pointer.parity
            pointer.parity = 0
            pointer.count = 0
            pointer.parity_valid = True
            self.j1_bytes[number].append(data)
        elif pointer.count >= 0:
            pointer.count += 1
            if pointer.count == channel.row_length and pointer.check_b3:
                self.b3_errors[number] += sdh.bit_errors(pointer.expected_b3, data)
        pointer.parity ^= data

    # ------------------------------------------------------------------------
    # Stream
    # ------------------------------------------------------------------------

    def _lose_frame(self):
        self.state = "search"
        self.bad = 0
        self.parity_valid = False
        self.expected_b1 = None
        self.expected_b2 = None
        # Pointer states hold while the receiver is out of frame, but the
        # first VC after it is not checked.
        for pointer in self.pointers.values():
            pointer.clear_parity()
        self.oof_seen = True

    def _frame_start(self, entry):
        """Frame start of the framer's counter, in frame or not."""
        if self.armed:
            self._capture(entry)
        self.armed = self.state == "inframe"
        self.oof_seen = False
        self._new_frame_status()

    def run(self, line, events=None):
        """Drop entries (data, spe, j1, check), frame captures, framing changes.

        events maps an entry index to a list of ("los", level), ("reset", level),
        ("blind", count) or ("config", LINE_CONFIG); each acts from that entry on. The framer's
        counter runs on out of frame and stops under LOS, and a frame is
        captured only when it starts in frame.
        """
        events = events or {}
        self.frames = []
        self.changes = []
        self.halves = [{}, {}]
        self.written = [set(), set()]
        drop = []
        los = False
        held = False
        blind_until = -1
        scrambler = sdh.SCRAMBLER

        for entry, raw in enumerate(line):
            self.entry = entry
            for kind, value in events.get(entry, ()):
                if kind in ("los", "reset"):
                    active = bool(value)
                    if active and self.state != "search":
                        self.changes.append((entry, "oof"))
                    if kind == "los":
                        los = active
                        if active:
                            self._lose_frame()
                            self._set_oof(True)
                    else:
                        held = active
                        if active:
                            if self.lof:
                                self.changes.append((entry, "lof_clear"))
                            for number, pointer in self.pointers.items():
                                if pointer.state != LOP and self._enabled(number):
                                    self.changes.append((entry, ("state", number, LOP)))
                            self.reset()
                        else:
                            self.phase = sdh.FRAME_BYTES - 1
                elif kind == "blind":
                    blind_until = max(blind_until, entry + value)
                elif kind == "config":
                    self.configure(value & 0xF, value >> 16 & 0xFFF)

            check = CHECK_NONE if entry < blind_until else CHECK_ALL
            self.history = self.history[1:] + bytes([raw])

            if los or held:
                drop.append((0, 0, 0, check))
                continue

            if self.phase is not None:
                self.phase = (self.phase + 1) % sdh.FRAME_BYTES
                if self.phase == 0:
                    self._frame_wrap(entry)
            if self.state == "search":
                if bytes(self.history) == PATTERN:
                    self.state = "confirm"
                    self.phase = 23
                elif self.phase == 0:
                    self._frame_start(entry)
                drop.append((0, 0, 0, check))
                continue

            position = self.phase
            if position == 0:
                self.frame_index += 1
                self._frame_start(entry)

            # frame pattern check at the last A2
            if position == 23:
                good = bytes(self.history) == PATTERN
                if self.state == "confirm":
                    if good:
                        self.state = "inframe"
                        self.acquired_frame = self.frame_index
                        self.changes.append((entry + 1, "inframe"))
                        self._set_oof(False)
                    else:
                        self.state = "search"
                        self.parity_valid = False
                    drop.append((0, 0, 0, CHECK_NONE))
                    self._fix_pattern_check(drop, 23)
                    self._frame_parity(position, raw, raw)
                    continue
                if good:
                    self.bad = 0
                else:
                    self.bad += 1
                    if self.bad >= BAD_TO_OOF:
                        self.changes.append((entry + 1, "oof"))
                        self._lose_frame()
                        self._set_oof(True)
                        drop.append((0, 0, 0, CHECK_NONE))
                        self._fix_pattern_check(drop, 23)
                        continue

            data = raw if position < sdh.TOH_BYTES else raw ^ scrambler[position]
            self._frame_parity(position, raw, data)

            if self.state == "confirm":
                drop.append((0, 0, 0, check))
                continue

            spe = 0
            j1 = 0
            row, column = divmod(position, sdh.ROW_BYTES)
            acquiring = self.frame_index - self.acquired_frame < 2 or (
                self.frame_index - self.acquired_frame == 2 and row < sdh.POINTER_ROW)
            if column < sdh.TOH_BYTES:
                if column % 4 == 0:
                    self.toh[(row, column // 4)] = data
                if position == sdh.J0_INDEX:
                    j1 = 1
                role = self.pointer_byte.get(position)
                if role is not None:
                    self._pointer_byte(role, data)
                # H3 of a decrement holds the byte before offset 0, the
                # last column of the last row, which is J1 at pointer 782
                number = self.h3_owner.get(position)
                if number is not None:
                    pointer = self.pointers[number]
                    channel = self.by_number[number]
                    if pointer.state == NORM and pointer.justification == "dec" and self._enabled(number):
                        spe = 1
                        first_byte = position == channel.h3[0]
                        j1 = 1 if first_byte and pointer.value == sdh.POINTER_RANGE - 1 else 0
                        if first_byte and pointer.value % VC3_COLUMNS == VC3_COLUMNS - 1:
                            self._path_overhead(number, (sdh.ROWS - 1 - pointer.value // VC3_COLUMNS), data)
                        self._parity(number, pointer, channel, data, j1)
                if acquiring and (spe or self.h3_owner.get(position) is not None):
                    check &= CHECK_DATA
            else:
                spe, j1 = self._payload(position, data)
                if acquiring:
                    check &= CHECK_DATA
            drop.append((data, spe, j1, check))

        return drop

    # ------------------------------------------------------------------------
    # OOF and LOF
    # ------------------------------------------------------------------------

    def _set_oof(self, level):
        if level != self.oof:
            self.oof = level
            self.persist = 0

    def _frame_wrap(self, entry):
        """LOF follows OOF once OOF has held for 24 wraps of the framer's
        counter. The first frame start after a receive reset is no wrap."""
        if not self.counting:
            self.counting = True
            return
        if self.persist < LOF_FRAMES - 1:
            self.persist += 1
        elif self.lof != self.oof:
            self.lof = self.oof
            self.changes.append((entry, "lof" if self.lof else "lof_clear"))

    def level_at(self, name, entry):
        """OOF, LOF or ("state", channel) level at a receive entry."""
        level = {"oof": 1, "lof": 0}.get(name, LOP)
        for when, change in self.changes:
            if when > entry:
                continue
            if name == "oof" and change in ("oof", "inframe"):
                level = int(change == "oof")
            elif name == "lof" and change in ("lof", "lof_clear"):
                level = int(change == "lof")
            elif isinstance(change, tuple) and change[:2] == name:
                level = change[2]
        return level

    def _fix_pattern_check(self, drop, count):
        """The pattern bytes around a framing change are left unchecked."""
        for k in range(1, count + 1):
            data, spe, j1, _ = drop[-1 - k]
            drop[-1 - k] = (data, spe, j1, CHECK_NONE)

    def _pointer_byte(self, role, data):
        number, which = role
        if which == 1:
            self.h1[number] = data
            return
        pointer = self.pointers[number]
        if not self._enabled(number):
            return
        previous = pointer.state
        self.flags[number] = pointer.interpret(self.frame_index, self.h1.get(number, 0), data)
        if pointer.state != previous:
            self.changes.append((self.entry, ("state", number, pointer.state)))

    def _frame_parity(self, position, raw, data):
        if position == 0:
            self.b1_frame = 0
            self.b2_frame = [0] * 12
        if position == sdh.B1_INDEX and self.expected_b1 is not None:
            self.b1_errors += sdh.bit_errors(self.expected_b1, data)
        if sdh.B2_INDEX <= position < sdh.B2_INDEX + 12 and self.expected_b2 is not None:
            self.b2_errors += sdh.bit_errors(self.expected_b2[position - sdh.B2_INDEX], data)
        self.b1_frame ^= raw
        if not sdh.is_rsoh(position):
            self.b2_frame[position % sdh.ROW_BYTES % 12] ^= data
        if position == sdh.FRAME_BYTES - 1:
            if self.parity_valid:
                self.expected_b1 = self.b1_frame
                self.expected_b2 = list(self.b2_frame)
            self.parity_valid = True
