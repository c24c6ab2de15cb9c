# ----------------------------------------------------------------------------
# system.py : scheduler, routines and transmit overhead over time
# ----------------------------------------------------------------------------

import bisect
import random

import rv32i
import script as host

# ----------------------------------------------------------------------------
# Scheduler timing
# ----------------------------------------------------------------------------

SCHED_ENTRIES   = 124
FRAME_CYCLES    = 15000
FLYWHEEL_CYCLES = 15016
SLOT_CYCLES     = 14400 // SCHED_ENTRIES
LAST_SLOT       = (SCHED_ENTRIES - 1) * SLOT_CYCLES
TABLE_ENTRIES   = SCHED_ENTRIES
UNWRITTEN       = {word: 0xFFFFFFFF for word in range(128)}
PHASE_WINDOW    = 8
PULSE_LATENCY   = 600.0
MARGIN          = 8000.0

# An event must reach ECALL this many cycles before its stop, because every
# host access to IMEM or DMEM freezes the pipeline for one cycle.
SLOT_SPARE      = 2

# A pulse that follows an earlier one is placed to the cycle, apart from the
# jitter of the toggle synchronizer.
PULSE_JITTER    = 4

TX_WORDS        = (1, 2) + tuple(range(3, 9)) + (12, 13) + tuple(range(14, 27))
SEQUENCE_BYTES  = ((0, 7), (0, 8), (4, 4), (4, 7), (8, 1), (8, 4))

# transmit half copy
COPY_WORDS       = 27
COPY_WORD_CYCLES = 3


def table_word(start, context, argument):
    return 1 << 21 | (start & 0x3FF) << 11 | (context & 7) << 8 | (argument & 0xFF)


def last_before(changes, time):
    """Value of the last (time, value) change up to a time, 0 before the first."""
    value = 0
    for when, data in changes:
        if when <= time:
            value = data
    return value


class Release:

    def __init__(self, time, entry, frame_count, frame_start, word, limit, stop):
        self.time = time
        self.entry = entry
        self.word = word
        self.frame_count = frame_count
        self.frame_start = frame_start
        self.limit = limit
        self.stop = stop
        self.result = None
        self.variants = []


class Cut:
    """A frame pulse that restarts the scheduler frame before its last slot.

    anchor is the capture that started the chain of frames that the pulse
    cuts, or None when that chain began at a reset.
    """

    def __init__(self, time, capture, frame_start, anchor):
        self.time = time
        self.capture = capture
        self.frame_start = frame_start
        self.anchor = anchor


class Snapshot:

    def __init__(self, time, dmem, events, frames, skipped, overruns):
        self.time = time
        self.dmem = dmem
        self.events = events
        self.frames = frames
        self.skipped = skipped
        self.overruns = overruns


# ----------------------------------------------------------------------------
# Core model
# ----------------------------------------------------------------------------

class Core:
    """Scheduler frames and events against the script, receive captures and defects.

    captures: per captured receive frame, a dict with the time at which its
    toggle reaches the core, the half it went to, that half's words, and
    the bits of them that no frame has written yet.
    rx_resets: times at which a receive domain reset begins.
    defects: (begin, end) times in which LOS or OOF is seen by the core.
    power_up: the value of every receive half word before its first write,
    random when None.
    shift: (first, delta) moves the captures from index first on by delta ns.
    near_resets: captures next to a core reset edge are taken as placed,
    with or without a pulse, instead of being refused.
    """

    def __init__(self, operations, program, captures, rx_resets, defects, end_time, power_up=None,
                 shift=None, transmit=True, bist_times=(), near_resets=False):
        self.arguments = (operations, program, captures, rx_resets, defects, end_time, power_up)
        self.bist_times = sorted(bist_times)
        self.near_resets = near_resets
        self.operations = operations
        self.program = program
        self.transmit = transmit
        self.captures = sorted(captures, key=lambda capture: capture["time"])
        if shift is not None:
            first, delta = shift
            self.captures[first:] = [dict(capture, time=capture["time"] + delta)
                                     for capture in self.captures[first:]]
        self.capture_times = [capture["time"] for capture in self.captures]
        self.rx_resets = sorted(rx_resets)
        self.defects = defects
        self.end_time = end_time
        generator = random.Random(7)
        self.power_up_half = {w: generator.getrandbits(32) if power_up is None else power_up for w in range(128)}
        self._control()
        self.pulse_captures = self._pulses()
        self.pulse_times = [self.captures[index]["time"] for index in self.pulse_captures]
        self.uncertain_writes = []

    # ------------------------------------------------------------------------
    # Host writes
    # ------------------------------------------------------------------------

    def _control(self):
        """Scheduler enable and core reset intervals from the script."""
        self.enables = []
        self.core_resets = []
        self.pad_resets = []
        self.dmem_writes = []
        self.table_writes = {}
        self.mailbox = []
        self.alarm_clears = []
        enabled_since = None
        reset_since = None
        for operation in self.operations:
            if operation.code == host.OP_RESET:
                self.core_resets.append((operation.start, operation.end))
                self.pad_resets.append(operation.start)
                if enabled_since is not None:
                    self.enables.append((enabled_since, operation.start))
                    enabled_since = None
            if operation.code != host.OP_WRITE:
                continue
            address = operation.address
            if address == host.CONTROL:
                value = operation.data
                if value & host.SCHED_ENABLE and enabled_since is None:
                    enabled_since = operation.end
                if not value & host.SCHED_ENABLE and enabled_since is not None:
                    self.enables.append((enabled_since, operation.end))
                    enabled_since = None
                if value & host.CORE_RESET and reset_since is None:
                    reset_since = operation.end
                if not value & host.CORE_RESET and reset_since is not None:
                    self.core_resets.append((reset_since, operation.end))
                    reset_since = None
            elif host.DMEM <= address < host.DMEM + 0x400:
                self.dmem_writes.append((operation.end, address - host.DMEM, operation.data))
            elif host.TABLE <= address < host.TABLE + TABLE_ENTRIES:
                self.table_writes.setdefault(address - host.TABLE, []).append((operation.end, operation.data))
            elif address == host.MAILBOX_IN:
                self.mailbox.append((operation.end, operation.data))
            elif address == host.ALARM:
                self.alarm_clears.append((operation.end, operation.data))
        if enabled_since is not None:
            self.enables.append((enabled_since, self.end_time))

    def enabled(self, time):
        return any(begin <= time < end for begin, end in self.enables)

    def entry_at(self, entry, time):
        """Scheduler entry as written by the host up to a time."""
        return last_before(self.table_writes.get(entry, ()), time)

    def table_at(self, time):
        return [self.entry_at(entry, time) for entry in range(TABLE_ENTRIES)]

    def mailbox_in(self, time):
        return last_before(self.mailbox, time)

    # ------------------------------------------------------------------------
    # Frames
    # ------------------------------------------------------------------------

    def frame_starts(self):
        """(time, kind, count, anchor) for every scheduler frame, per core
        reset segment. anchor is the capture whose pulse began the chain of
        frames, None for a chain that began at the reset."""
        cycle = host.CORE_NS
        segments = []
        begin = host.RESET_RELEASE
        for reset_begin, reset_end in sorted(self.core_resets):
            segments.append((begin, reset_begin))
            begin = reset_end
        segments.append((begin, self.end_time))

        # FRAME_COUNT is a register, so it counts on across a core reset
        starts = []
        count = 0
        for segment_begin, segment_end in segments:
            last = segment_begin
            kind = "flywheel"
            anchor = None
            count += 1
            starts.append((last, kind, count, anchor))
            index = bisect.bisect_right(self.pulse_times, last)
            while last < segment_end:
                flywheel = last + (FRAME_CYCLES if kind == "flywheel" else FLYWHEEL_CYCLES) * cycle
                pulse = self.pulse_times[index] if index < len(self.pulse_times) else None
                if pulse is not None and kind == "flywheel" and anchor is not None:
                    self._refuse_near(pulse, flywheel, cycle)
                if pulse is not None and pulse < flywheel:
                    anchor = self.pulse_captures[index]
                    index += 1
                    offset = (pulse - last) / cycle
                    if kind == "flywheel" and offset <= PHASE_WINDOW:
                        last = pulse
                        kind = "pulse"
                        starts[-1] = (last, kind, count, anchor)
                        continue
                    if LAST_SLOT <= offset < LAST_SLOT + SLOT_CYCLES:
                        last = last + (LAST_SLOT + SLOT_CYCLES) * cycle
                    else:
                        last = pulse
                    kind = "pulse"
                else:
                    last = flywheel
                    kind = "flywheel"
                if last >= segment_end:
                    break
                count += 1
                starts.append((last, kind, count, anchor))
        return starts

    @staticmethod
    def _refuse_near(pulse, flywheel, cycle):
        """A pulse placed to a few cycles must keep clear of the flywheel's
        frame start and of the end of its phase window, where a shift of
        those cycles decides whether entry 0 reads the new half."""
        for edge in (flywheel, flywheel + PHASE_WINDOW * cycle):
            if abs(pulse - edge) <= PULSE_JITTER * cycle:
                raise ValueError("frame pulse at %.0f ns within %d cycles of a flywheel frame start at %.0f ns"
                                 % (pulse, PULSE_JITTER, flywheel))

    def _pulses(self):
        """Indices of the captures whose toggle edge gives a frame pulse.

        The detector's level and arming are cleared by the pad reset alone
        and follow the toggle through every other reset, so only the first
        edge after the pad reset arms without a pulse. A core reset, a
        receive reset and BIST hold the pulse. An edge inside that hold
        gives no pulse, but the level follows it and it arms the detector.
        A receive reset or BIST clears the toggle at once, so its clearing
        edge always falls inside the hold.
        """
        holds = sorted(self.core_resets)
        for capture in [] if self.near_resets else self.captures:
            for begin, end in holds:
                for edge in (begin, end):
                    if abs(capture["time"] - edge) < MARGIN:
                        raise ValueError("receive capture at %.0f ns within the margin of a core reset edge at %.0f ns"
                                         % (capture["time"], edge))

        events = [(capture["time"], 2, index) for index, capture in enumerate(self.captures)]
        events += [(time, 0, None) for time in self.rx_resets]
        events += [(time, 1, None) for time in self.pad_resets]
        toggle = 0
        armed = False
        pulses = []
        for time, kind, index in sorted(events, key=lambda event: event[:2]):
            if kind == 0:
                armed = armed or toggle == 1
                toggle = 0
            elif kind == 1:
                toggle = 0
                armed = False
            else:
                toggle ^= 1
                held = any(begin <= time < end for begin, end in holds)
                if armed and not held:
                    pulses.append(index)
                armed = True
        return pulses

    def half_at(self, time):
        """Receive half that an event reads: its words, the bits of them not
        yet written, and the time the core switched to it.

        The core reads the complement of the detector's level, which follows
        the toggle through a core reset, so the first event after one reads
        the last complete frame. A receive reset sets the toggle to 0, so the
        core reads half 1 until the first frame after it is captured. BIST
        leaves both halves at zero.
        """
        index = bisect.bisect_right(self.capture_times, time)
        reset = self.rx_resets[bisect.bisect_right(self.rx_resets, time) - 1] \
            if self.rx_resets and self.rx_resets[0] <= time else None
        capture = self.captures[index - 1] if index else None
        switched = capture["time"] if capture else None
        if reset is not None and (capture is None or capture["time"] < reset):
            older = [c for c in self.captures if c["time"] < reset and c["half"] == 1]
            capture = older[-1] if older else None
            switched = reset
        cleared = [when for when in self.bist_times if when <= time and (capture is None or capture["time"] < when)]
        if cleared:
            return {word: 0 for word in range(128)}, {}, cleared[-1]
        if capture is None:
            return {}, UNWRITTEN, switched
        return capture["words"], capture["unknown"], switched

    def fill(self, half, pattern=None):
        """Half words with the unwritten bits taken from a pattern."""
        words, unknown, _ = half
        filled = {}
        for word in range(128):
            mask = unknown.get(word, 0)
            fill = self.power_up_half[word] if pattern is None else pattern
            filled[word] = (words.get(word, 0) & ~mask | fill & mask) & 0xFFFFFFFF
        return filled

    def transmit_writes(self, processor, release, half, status, table):
        """Transmit half stores of an event, with the bits that depend on
        unwritten receive bits marked: word -> (value, unknown bits)."""
        word = release.word
        outputs = []
        for pattern in (0x00000000, 0xFFFFFFFF):
            shadow = rv32i.Processor(self.program.words)
            shadow.dmem = list(processor.dmem)
            inputs = rv32i.EventInputs(self.fill(half, pattern), word & 0xFF, release.entry, word >> 8 & 7,
                                       status, release.frame_count, 0, table)
            limit = release.limit if release.stop == "reset" else SLOT_CYCLES
            outputs.append(shadow.run_event(word >> 11 & 0x3FF, word >> 8 & 7, inputs, limit).ohb_tx)
        low, high = outputs
        writes = {}
        for stored in set(low) | set(high):
            if stored in low and stored in high:
                writes[stored] = (low[stored], low[stored] ^ high[stored])
            else:
                writes[stored] = (0, 0xFFFFFFFF)
        return writes

    def defect_at(self, time):
        """Possible LINE_STATUS defect values at a time."""
        values = set()
        for probe in (time - MARGIN, time, time + MARGIN):
            inside = any(begin <= probe < end for begin, end in self.defects)
            values.add(2 if inside else 0)
        return values

    # ------------------------------------------------------------------------
    # Events
    # ------------------------------------------------------------------------

    def simulate(self):
        cycle = host.CORE_NS
        starts = self.frame_starts()
        reset_begins = sorted(begin for begin, _ in self.core_resets)
        releases = []
        skipped = []
        cuts = []
        for position, (start, _, count, anchor) in enumerate(starts):
            following = starts[position + 1] if position + 1 < len(starts) else (self.end_time, None, 0, None)
            cut = following[1] == "pulse" and following[0] < start + TABLE_ENTRIES * SLOT_CYCLES * cycle
            if cut:
                cuts.append(Cut(following[0], following[3], start, anchor))
            for entry in range(TABLE_ENTRIES):
                time = start + entry * SLOT_CYCLES * cycle
                word = self.entry_at(entry, time)
                if not word >> 21 & 1:
                    continue
                if time >= following[0]:
                    if following[0] < self.end_time and self.enabled(following[0]):
                        skipped.append(following[0])
                    continue
                if time >= self.end_time or not self.enabled(time):
                    continue

                # the slot end, a cut or a core reset stops the event
                stops = [(time + SLOT_CYCLES * cycle, "slot")]
                if cut:
                    stops.append((following[0], "cut"))
                index = bisect.bisect_right(reset_begins, time)
                if index < len(reset_begins):
                    stops.append((reset_begins[index], "reset"))
                stop_time, stop = min(stops)
                limit = min(SLOT_CYCLES, max(0, int(round((stop_time - time) / cycle))))
                releases.append(Release(time, entry, count, start, word, limit, stop))

        processor = rv32i.Processor(self.program.words)
        writes = sorted(self.dmem_writes)
        write_index = 0
        snapshots = []
        aborts = []
        overruns = []
        events = 0
        frame_times = [start for start, _, _, _ in starts]
        frame_counts = {start: count for start, _, count, _ in starts}

        # BIST leaves data memory and the register file at zero
        writes += [(time, None, 0) for time in self.bist_times]
        writes.sort(key=lambda write: write[0])
        for release in releases:
            while write_index < len(writes) and writes[write_index][0] <= release.time:
                _, address, data = writes[write_index]
                if address is None:
                    processor.dmem = [0] * len(processor.dmem)
                    processor.registers = [[0] * 32 for _ in processor.registers]
                else:
                    processor.dmem[address] = data
                write_index += 1
            snapshots.append(Snapshot(release.time, list(processor.dmem), events,
                                      frame_counts.get(release.frame_start, 0),
                                      sum(1 for t in skipped if t <= release.time), len(overruns)))
            word = release.word
            start_word = word >> 11 & 0x3FF
            context = word >> 8 & 7
            argument = word & 0xFF
            half = self.half_at(release.time)
            table = self.table_at(release.time)
            inputs = rv32i.EventInputs(self.fill(half), argument, release.entry, context, 0,
                                       release.frame_count, self.mailbox_in(release.time), table)
            result = processor.run_event(start_word, context, inputs, release.limit)
            release.cycles = result.cycles
            release.result = result
            if result.abort_info is not None:
                aborts.append((release.time + result.cycles * cycle, result.abort_info))
            elif result.ended == "ecall":
                events += 1
                if result.cycles >= SLOT_CYCLES - SLOT_SPARE:
                    raise RuntimeError("entry %d at %.0f ns reaches ECALL in cycle %d of a %d-cycle slot"
                                       % (release.entry, release.time, result.cycles, SLOT_CYCLES))
            elif release.stop == "cut":
                overruns.append(release.time + release.limit * cycle)
            elif release.stop != "reset":
                raise RuntimeError("entry %d at %.0f ns ended by %s" % (release.entry, release.time, result.ended))

            # no release follows a core reset at once, so the state that
            # the reset leaves gets a snapshot of its own
            if release.stop == "reset" and result.ended != "ecall":
                snapshots.append(Snapshot(release.time + release.limit * cycle, list(processor.dmem), events,
                                          frame_counts.get(release.frame_start, 0),
                                          sum(1 for t in skipped if t <= release.time), len(overruns)))

            # transmit writes for every line status and half the event may see
            if result.ohb_tx and self.transmit:
                halves = [half]
                switched = half[2]
                if switched is not None and release.time - switched < MARGIN:
                    earlier = self.half_at(release.time - MARGIN)
                    if earlier[0] is not half[0]:
                        halves.append(earlier)
                for status in sorted(self.defect_at(release.time)):
                    for candidate in halves:
                        release.variants.append(self.transmit_writes(processor, release, candidate, status, table))
        snapshots.append(Snapshot(self.end_time, list(processor.dmem), events,
                                  frame_counts.get(frame_times[-1], 0) if frame_times else 0, len(skipped),
                                  len(overruns)))
        self.releases = releases
        self.aborts = aborts
        self.overruns = overruns
        self.snapshots = snapshots
        self.starts = starts
        self.skipped = skipped
        self.cuts = cuts
        self.conflicts = self._conflicts()
        return releases

    def _conflicts(self):
        """(time, word) of host DMEM writes that meet a processor store to
        the same word within the margin, where the order is free."""
        conflicts = []
        for when, address, _ in self.dmem_writes:
            for release in self.releases:
                begin = release.time - MARGIN
                end = release.time + release.limit * host.CORE_NS + MARGIN
                if begin <= when <= end and any(stored >> 2 == address for _, stored in release.result.stores
                                                if stored < rv32i.DMEM_BYTES):
                    conflicts.append((when, address))
                    break
        return conflicts

    # ------------------------------------------------------------------------
    # Cuts
    # ------------------------------------------------------------------------

    def shifted(self, shift):
        core = Core(*self.arguments, shift=shift, transmit=False, bist_times=self.bist_times,
                    near_resets=self.near_resets)
        core.simulate()
        return core

    def release_of(self, frame_start, entry):
        for release in self.releases:
            if release.entry == entry and abs(release.frame_start - frame_start) < 1.0:
                return release
        return None

    def cut_variants(self):
        """Cores in which each cut stops the events within its reach at every
        point that changes the outcome.

        A cut of a frame chain that began at a reset is placed only to the
        margin, and one that follows an earlier pulse to the synchronizer
        jitter. Within that reach the cut is put at the end of each slot,
        before each store of the event in it, and before its ECALL. The
        transmit words of those events are recorded as uncertain.
        """
        cycle = host.CORE_NS
        variants = []
        self.uncertain_writes = []
        for cut in self.cuts:
            reach = MARGIN if cut.anchor is None else PULSE_JITTER * cycle
            first = 0 if cut.anchor is None else cut.capture
            for entry in range(TABLE_ENTRIES - 1):
                slot = cut.frame_start + entry * SLOT_CYCLES * cycle
                if slot > cut.time + reach or slot + SLOT_CYCLES * cycle < cut.time - reach:
                    continue
                if not self.entry_at(entry, slot) >> 21 & 1 or not self.enabled(slot):
                    continue

                # the event run whole, to find its stores
                shift = slot + (SLOT_CYCLES - 1) * cycle - cut.time
                probe = self.shifted((first, shift))
                release = probe.release_of(cut.frame_start, entry)
                if release is None or release.result.ended != "ecall":
                    continue
                if abs(shift) <= reach:
                    variants.append(probe)
                if release.result.ohb_tx:
                    self.uncertain_writes.append((slot, sorted(release.result.ohb_tx)))

                points = {stored_cycle for stored_cycle, address in release.result.stores
                          if not rv32i.OHB_TX_BASE <= address < rv32i.OHB_TX_BASE + rv32i.OHB_BYTES}
                for point in sorted(points | {release.cycles}):
                    shift = slot + point * cycle - cut.time
                    if abs(shift) <= reach:
                        variants.append(self.shifted((first, shift)))
        return variants

    # ------------------------------------------------------------------------
    # Host reads
    # ------------------------------------------------------------------------

    def window(self, begin, end):
        """Snapshots that a read between two times may see.

        A snapshot holds the state before the release at its time, so the
        state at the end of the window is the first snapshot after it.
        """
        times = [snapshot.time for snapshot in self.snapshots]
        first = max(0, bisect.bisect_right(times, begin - MARGIN) - 1)
        last = bisect.bisect_right(times, end + MARGIN)
        return self.snapshots[first:last + 1]

    def cycles(self):
        return max((release.cycles for release in self.releases), default=0)

    # ------------------------------------------------------------------------
    # Aborts and alarms
    # ------------------------------------------------------------------------

    def abort_info(self, time):
        """ABORT_INFO at a time: the last abort before it, or 0."""
        return last_before(self.aborts, time)

    def abort_alarm(self, time):
        """ALARM bit 1 at a time: an abort after the last host clear of the bit."""
        cleared = max([when for when, bits in self.alarm_clears if when <= time and bits & 0x2], default=None)
        return int(any(when <= time and (cleared is None or when > cleared) for when, _ in self.aborts))

    def abort_near(self, begin, end):
        """Whether an abort falls between two times."""
        return any(begin <= when <= end for when, _ in self.aborts)

    def overrun_alarm(self, time):
        """ALARM bit 0 at a time: an overrun after the last host clear of the bit."""
        cleared = max([when for when, bits in self.alarm_clears if when <= time and bits & 0x1], default=None)
        return int(any(when <= time and (cleared is None or when > cleared) for when in self.overruns))


# ----------------------------------------------------------------------------
# Transmit overhead per transmit frame
# ----------------------------------------------------------------------------

class Flip:
    """A flip of the transmit toggle, at the end of row 9's overhead of an
    add frame. A release between earliest and latest may fall on either
    side of it."""

    def __init__(self, frame, time, earliest, latest):
        self.frame = frame
        self.time = time
        self.earliest = earliest
        self.latest = latest


def transmit_halves(core, flips, restarts, clears, frames):
    """Words of the transmit half that each add frame sends, as candidates.

    Every flip that the core sees copies the finished half into the new
    write half, except the words stored there since the flip. A transmit
    reset or BIST (restarts) clears the toggle, so the core writes half 1
    from then on, and BIST (clears) leaves both halves at zero.

    A core reset holds the pulse and the copy but not the level. When the
    level changed during the reset, the copy starts as the core leaves it,
    and no event has stored in between, so the flip copies as any other.
    A flip next to the end of a core reset is copied as the core leaves
    reset or as a flip after it. With no store from the reset's start to
    the end of the flip's window both give the same halves, so such a flip
    is taken as one inside the reset.
    A core reset may also cut a copy short, and the copy is then made again
    as the core leaves reset without overwriting the words stored since its
    flip, so the new half is whole once the reset has ended. A frame that
    the line sends from that half while the reset still runs may carry
    either the copied word or the older one.

    Returns per frame {word: [(written, count)]}, where written is (value,
    unknown bits) or None, and count is the frame count of the event that
    stored it, or None. A frame that no flip precedes gets {}.
    """
    stores = {}
    for release in core.releases:
        for variant in release.variants:
            for word in TX_WORDS:
                if word in variant:
                    stores.setdefault(release.time, {}).setdefault(word, []).append(
                        (variant[word], release.frame_count))
    for time, words in core.uncertain_writes:
        for word in words:
            if word in TX_WORDS:
                stores.setdefault(time, {}).setdefault(word, []).append((None, None))

    for time in stores:
        for when in list(restarts) + list(clears):
            if abs(time - when) < MARGIN:
                raise ValueError("transmit store at %.0f ns within the margin of a transmit restart at %.0f ns"
                                 % (time, when))
    # A flip next to a restart may fall on either side of it, so the runs
    # keep both apart. A flip next to the start of a core reset gives the
    # same halves on either side of it, and the reset may cut its copy
    # short. A flip next to the end of a core reset does so only while no
    # event stores between the two, since a store before a flip after the
    # reset goes into the finished half.
    held = {}
    cut = {}
    for flip in flips:
        for begin, end in core.core_resets:
            inside = begin + MARGIN <= flip.time <= end - MARGIN
            if inside or (abs(flip.time - end) < MARGIN and begin <= flip.time - MARGIN):
                if (begin, end) in held.values():
                    raise ValueError("two transmit flips inside the core reset at %.0f ns" % begin)
                if not inside and any(begin <= time <= flip.latest for time in stores):
                    raise ValueError("transmit flip at %.0f ns next to the end of a core reset, with a store"
                                     " between them" % flip.time)
                held[flip] = (begin, end)
            elif flip.time - MARGIN < begin < copy_end(core, flip):
                cut[flip] = (begin, end)
            elif begin - MARGIN < flip.time < end + MARGIN:
                raise ValueError("transmit flip at %.0f ns next to a core reset" % flip.time)
        for when in list(restarts) + list(clears):
            if abs(flip.time - when) < MARGIN:
                raise ValueError("transmit flip at %.0f ns next to a transmit restart" % flip.time)

    # steps in time order, each flip with the stores inside its window
    steps = []
    windowed = set()
    for flip in flips:
        if flip in held:
            steps.append((flip.time, 3, "held", flip))
            continue
        inside = sorted(time for time in stores if flip.earliest <= time <= flip.latest)
        windowed.update(inside)
        steps.append((flip.earliest, 3, "flip", (flip, inside)))
    steps += [(time, 2, "store", time) for time in stores if time not in windowed]
    steps += [(time, 0, "restart", None) for time in restarts]
    steps += [(time, 1, "clear", None) for time in clears]

    unwritten = [(None, None)]
    halves = [{word: unwritten for word in TX_WORDS} for _ in range(2)]
    write = 1
    sent = [{} for _ in range(frames)]
    last = None
    for _, _, kind, detail in sorted(steps, key=lambda step: step[:2]):
        if kind == "restart":
            write = 1
            last = None
        elif kind == "clear":
            zero = [((0, 0), None)]
            halves = [{word: zero for word in TX_WORDS} for _ in range(2)]
            write = 1
            last = None
        elif kind == "store":
            for word, items in stores[detail].items():
                halves[write][word] = items
        elif kind == "held":
            # no store falls in the reset, nor in the window of a flip at its end
            finished = halves[write]
            line = dict(finished)

            # the copy that this reset cut may have stopped at any word
            if last is not None and cut.get(last[0]) == held[detail]:
                line = {word: items + [item for item in last[1][word] if item not in items]
                        for word, items in finished.items()}
            halves[1 - write] = dict(finished)
            write = 1 - write
            last = None
            if detail.frame + 1 < frames:
                sent[detail.frame + 1] = line
        else:
            flip, inside = detail
            last = (flip, halves[1 - write])
            # Some of the window's stores may still reach the finished half,
            # and the new half ends with the last of them or with the copy.
            finished = halves[write]
            seen = {word: list(items) for word, items in finished.items()}
            latest = {}
            for time in inside:
                for word, items in stores[time].items():
                    seen[word] += items
                    latest[word] = items
            halves[write] = seen
            halves[1 - write] = {word: latest.get(word, finished[word]) for word in TX_WORDS}
            write = 1 - write
            if flip.frame + 1 < frames:
                sent[flip.frame + 1] = dict(seen)
    return sent


def copy_end(core, flip):
    """Latest time at which the copy of a flip can end. It starts once the
    event that runs at the flip has ended, takes three cycles a word, and
    each store on port B delays it by a cycle."""
    cycle = host.CORE_NS
    end = flip.time + MARGIN + (SLOT_CYCLES + COPY_WORDS * COPY_WORD_CYCLES) * cycle
    stores = sum(max((len(variant) for variant in release.variants), default=0) for release in core.releases
                 if flip.time - MARGIN - SLOT_CYCLES * cycle <= release.time <= end)
    return end + stores * cycle


def overhead_bytes(halves):
    """Per transmit frame, {(row, column): value} for the transmit model,
    from the half words that transmit_halves gives for each frame."""
    result = []
    previous_sequence = None
    for candidates in halves:
        values = {}
        sequence = set()
        plain = set()
        unknown_sequence = False
        for row in range(9):
            for column in range(9):
                word = row * 3 + column // 4
                if word not in candidates:
                    continue
                lane = column % 4
                options = set()
                for written, count in candidates[word]:
                    if written is None or written[1] >> (8 * lane) & 0xFF:
                        options.add(None)
                    else:
                        options.add(written[0] >> (8 * lane) & 0xFF)
                        if (row, column) in SEQUENCE_BYTES:
                            if count is None:
                                plain.add(written[0] >> (8 * lane) & 0xFF)
                            else:
                                sequence.add(count & 0xFF)
                if (row, column) in SEQUENCE_BYTES:
                    unknown_sequence |= None in options
                    continue
                values[(row, column)] = options
        frame = {}
        for key, options in values.items():
            if None in options or len(options) > 2:
                frame[key] = ("unknown",)
            elif len(options) == 1:
                frame[key] = options.pop()
            else:
                low, high = sorted(options)
                frame[key] = ("either", ("overhead",) + key, low, high)

        # The rise from the frame before is exact when both numbers are
        # known, and 0 to 2 otherwise.
        if plain and not sequence and not unknown_sequence and len(plain) == 1:
            value = plain.pop()
            for key in SEQUENCE_BYTES:
                frame[key] = value
            previous_sequence = None
        elif unknown_sequence or plain or not sequence:
            for key in SEQUENCE_BYTES:
                frame[key] = ("unknown",)
            previous_sequence = None
        else:
            kind = ("sequence", False)
            if len(sequence) == 1 and previous_sequence is not None and len(previous_sequence) == 1:
                rise = (min(sequence) - min(previous_sequence)) % 256
                kind = ("sequence", True) if rise == 1 else ("rise", rise)
            for key in SEQUENCE_BYTES:
                frame[key] = kind
            previous_sequence = sequence
        result.append(frame)
    return result
