#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# generate.py : bench stimulus and expected files for every run
# ----------------------------------------------------------------------------

import itertools
import math
import os
import sys

import assembler
import receive
import rv32i
import script as host
import sdh
import source
import system
import transmit
import vectors

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, "..", "tests", "cases")

# ----------------------------------------------------------------------------
# Line configuration and routines
# ----------------------------------------------------------------------------

AU4_MASK      = 0b0101
ENABLES       = 0xFFF
LINE_CONFIG   = ENABLES << 16 | AU4_MASK
POINTERS      = {0: 300, 1: 0, 2: 0, 3: 86, 4: 400, 5: 700,
                 6: 600, 7: 0, 8: 0, 9: 10, 10: 521, 11: 522}
ADD_POINTERS  = {0: 120, 1: 0, 2: 0, 3: 500, 4: 30, 5: 640,
                 6: 777, 7: 0, 8: 0, 9: 260, 10: 522, 11: 521}

FRAME_LAST_INIT = 0xFFFFFFF0
MAILBOX_VALUE = 0x0BADCAFE
CHECK_WORDS   = [0, 1, 4, 6, 7, 13, 15, 16, 18, 19, 21, 22, 24, 25]

# data memory bytes that a routine reads before it writes them
DMEM_USED     = {"frame.S": (0x000, 0x018), "channel.S": (0x020, 0x080), "trace.S": (0x080, 0x0E0),
                 "memory.S": (0x0E0, 0x0E4), "faults.S": (0x0E4, 0x0E8), "hold.S": (0x0E8, 0x0F0)}
MEMORY_ERRORS = 0x0E0
FAULT_MISSED  = 0x0E4
HOLD_BEGIN    = 0x0E8
HOLD_END      = 0x0EC
CHECK_BASE    = 0x280
CHECK_TABLE   = 0x480
MEMORY_BASE   = 0xC00

# DMEM words that io_bypass writes while events run
HOST_WORDS    = 24

STATUS_LOS      = 0x001
STATUS_OOF      = 0x002
STATUS_LOF      = 0x004
STATUS_RX_CLK   = 0x008
STATUS_ADD_CLK  = 0x010
STATUS_RX_ACK   = 0x080
STATUS_TX_ACK   = 0x100
STATUS_ACKS     = STATUS_RX_ACK | STATUS_TX_ACK
ID_VALUE        = 0x544F4850
ALARM_OVERRUN   = 0x001
ALARM_ABORT     = 0x002
ALARM_LOF       = 0x004
ALARM_RX_CLOCK  = 0x008
ALARM_ADD_CLOCK = 0x010
ALARM_CLOCKS    = ALARM_RX_CLOCK | ALARM_ADD_CLOCK

# run timing
FRAME_NS       = 125000.0
BLIND          = 2000
TAIL           = sdh.ROW_BYTES
BIST_CYCLES    = (5000, 8000)
OUTPUT_DRAIN   = 200

# core cycles from the start of a READ to the sampling of its register
READ_SAMPLE    = 200

# receive levels must hold this long around a sampling time to be compared
LEVEL_MARGIN   = 3000.0

# pointer row bytes up to the AU-4 stuff opportunity, where no line
# configuration may arrive
POINTER_BYTES  = sdh.TOH_BYTES + 12


def check_table():
    table = []
    for argument in range(16):
        words = [CHECK_WORDS[(argument * 3 + k) % len(CHECK_WORDS)] for k in range(3)]
        table.append(words[0] * 4 | words[1] * 4 << 8 | words[2] * 4 << 16 | argument << 24)
    return table


def switched(stream, other, frame):
    """STM-1s whose structure differs in other are taken from it from the
    pointer row of a frame on. The other STM-1s are equal in both."""
    stream.build()
    other.build()
    begin = (frame + 1) * sdh.FRAME_BYTES + sdh.POINTER_ROW * sdh.ROW_BYTES
    changed = {stm1 for stm1 in range(sdh.STM1_COUNT) if (stream.au4_mask ^ other.au4_mask) >> stm1 & 1}
    for index in range(begin, len(stream.data)):
        if index % sdh.ROW_BYTES % 4 in changed:
            stream.data[index] = other.data[index]
            stream.spe[index] = other.spe[index]
            stream.j1[index] = other.j1[index]


def merged(ranges):
    """Byte ranges joined where they touch, so each is one burst."""
    result = []
    for begin, end in sorted(ranges):
        if result and begin <= result[-1][1]:
            result[-1] = (result[-1][0], max(end, result[-1][1]))
        else:
            result.append((begin, end))
    return result


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

class Run:
    """Stimulus, script and model of one bench run.

    The line streams are sized at the end, to reach just past the script's
    last operation, so every check falls inside the streams.
    """

    def __init__(self, name, routines=(), table=None, rx_ppm=0, add_ppm=0, config=LINE_CONFIG,
                 traffic=True, margin=system.MARGIN, add=True, receive=True):
        self.name = name
        self.au4 = config & 0xF
        self.margin = margin
        self.script = host.Script(rx_ppm, add_ppm)
        self.traffic = traffic
        self.add = add
        self.receive = receive
        self.bad_framing = set()
        self.verify = None
        self.rx_frames = 0
        self.add_frames = 0
        self.rx_offset = 0
        self.config = config
        self.rx_actions = {}
        self.add_actions = {}
        self.gaps = []
        self.line_errors = []
        self.b3_errors = {}
        self.routines = list(routines)
        self.table_plan = dict(table or {})
        self.program = None
        self.los_events = []
        self.rx_resets = []
        self.tx_resets = []
        self.core_resets = []
        self.loose = []
        self.bist = None
        self.scheduler_stops = []
        self.tx_starts = []
        self.flips = []
        self.add_length = 0
        self.enabled = False
        self.unframed = 0
        self.rx_switch = None
        self.rx_pointers = dict(POINTERS)
        self.add_pointers = dict(ADD_POINTERS)
        self.near_resets = False

    # ------------------------------------------------------------------------
    # Streams
    # ------------------------------------------------------------------------

    def build_streams(self, rx_frames, add_frames):
        self.rx_frames = rx_frames
        self.add_frames = add_frames
        self.rx_line = bytearray()
        self.add_bus = []
        if rx_frames:
            stream = self.rx_stream(self.au4, self.rx_pointers, rx_frames)
            if self.rx_switch is not None:
                switched(stream, self.rx_stream(*self.rx_switch[1:], rx_frames), self.rx_switch[0])
            line = bytearray(self.rx_offset) + stream.line()
            for position, count in sorted(self.gaps, reverse=True):
                if count < 0:
                    del line[position:position - count]
                else:
                    line[position:position] = bytes((0x5A + 37 * i) & 0xFF for i in range(count))
            self.rx_line = line
        if add_frames:
            stream = source.Stream(self.au4, add_frames, 2, self.add_pointers, self.add_actions, bus=True)
            self.add_bus = stream.bus_entries()
            for frame in range(min(self.unframed, add_frames)):
                entry = transmit.marker_entry(frame)
                value, spe, _ = self.add_bus[entry]
                self.add_bus[entry] = (value, spe, 0)

    def rx_stream(self, au4, pointers, frames):
        stream = source.Stream(au4, frames, 1, pointers, self.rx_actions)
        stream.line_errors = self.line_errors
        stream.b3_errors = self.b3_errors
        stream.bad_framing = self.bad_framing
        return stream

    def rx_entry_of(self, frame, row=0, column=0):
        """Receive entry of a frame position in the original stream, before gaps.

        A gap inserts bytes, or removes them when its count is negative, in
        front of the original position at which it is placed.
        """
        position = self.rx_offset + frame * sdh.FRAME_BYTES + row * sdh.ROW_BYTES + column
        shift = 0
        for at, count in self.gaps:
            if at <= position:
                if count < 0 and position < at - count:
                    raise ValueError("%s: position %d was removed" % (self.name, position))
                shift += count
        return position + shift

    @staticmethod
    def add_entry_of(frame, row=0, column=0):
        return frame * sdh.FRAME_BYTES + row * sdh.ROW_BYTES + column

    def close(self, rx_entry=0, add_entry=0):
        """Streams that reach a little past the script's end and the given entries."""
        script = self.script
        if not self.traffic:
            self.build_streams(0, 0)
            return
        minimum = (transmit.FIRST_COMPARED + 1) * sdh.FRAME_BYTES
        rx_needed = max(script.rx_entry(script.now) + TAIL, rx_entry, minimum)
        add_needed = max(script.add_entry(script.now) + TAIL, add_entry, minimum)
        if not self.receive:
            rx_needed = 0
        rx_frames = 1 if rx_needed else 0
        while self.rx_entry_of(rx_frames) < rx_needed:
            rx_frames += 1
        for frame, position, _ in self.line_errors:
            if self.rx_entry_of(frame, 0, position) >= rx_needed:
                raise ValueError("%s: line error in frame %d past the stream" % (self.name, frame))
        if not self.add:
            add_needed = 0
        self.build_streams(rx_frames, math.ceil(add_needed / sdh.FRAME_BYTES))
        self.rx_line = self.rx_line[:rx_needed]
        self.add_length = add_needed

    # ------------------------------------------------------------------------
    # Script steps
    # ------------------------------------------------------------------------

    def write_config(self):
        self.script.write(host.LINE_CONFIG, self.config)

    def setup(self, load=True, phase=None):
        """ID, line configuration, line start and routines.

        With phase given, the lines start that long after a flywheel frame
        start, which places the add frames against the slots of a run
        without receive frame pulses.
        """
        script = self.script
        script.read(host.ID, ID_VALUE)
        if self.traffic:
            self.write_config()
            script.poll(host.STATUS, STATUS_ACKS, STATUS_ACKS, host.READ_CYCLES)
        if phase is not None:
            period = system.FRAME_CYCLES * host.CORE_NS
            wait_until(script, script.now + (phase - script.now + host.RESET_RELEASE) % period)
        script.start()
        if self.routines and load:
            self.load()

    def load(self, files=None, entries=None):
        """Program words, data memory and table entries of some routine files.

        Files load in the order of the run's routine list, so a later part
        of the program can follow while the first events run.
        """
        script = self.script
        files = self.routines if files is None else files
        paths = [os.path.join(CASES, name) for name in self.routines]
        self.program = assembler.assemble(paths)
        first = self.routines.index(files[0])
        begin = len(assembler.assemble(paths[:first]).words) if first else 0
        end = len(assembler.assemble(paths[:first + len(files)]).words)
        script.write_block(host.IMEM + begin, self.program.words[begin:end])

        for low, high in merged(DMEM_USED[name] for name in files if name in DMEM_USED):
            words = [0] * ((high - low) // 4)
            if low == 0:
                words[0] = FRAME_LAST_INIT
            script.write_block(host.DMEM + low // 4, words)
        if "checksum.S" in files:
            script.write_block(host.DMEM + CHECK_TABLE // 4, check_table())
        if "bypass.S" in files:
            script.write(host.MAILBOX_IN, MAILBOX_VALUE)

        self.write_table(entries)
        if not self.enabled:
            script.write(host.CONTROL, host.SCHED_ENABLE)
            self.enabled = True

    def write_table(self, entries=None):
        """Valid entries of the plan, in bursts of consecutive entries."""
        for entry in sorted(self.table_plan if entries is None else entries):
            label, context, argument = self.table_plan[entry]
            word = system.table_word(self.program.word_address(label), context, argument)
            self.script.write(host.TABLE + entry, word)

    def control(self, value):
        return self.script.write(host.CONTROL, value)

    def domain_reset(self, bit, enable=host.SCHED_ENABLE):
        """Soft reset of one line domain alone, released at once."""
        begin = self.control(enable | bit).end
        self.script.wait(64)
        end = self.control(enable).end
        if bit == host.RX_RESET:
            self.rx_resets.append((begin, end))
            self.loose.append((begin, end + 4 * FRAME_NS))
        else:
            self.tx_resets.append((begin, end))

    def read_dmem(self, address, mask=0xFFFFFFFF, slack=0):
        self.script.read(host.DMEM + address // 4, 0, mask, ("dmem", address, mask, slack))

    def read_register(self, address, kind, slack=0):
        self.script.read(address, 0, 0xFFFFFFFF, (kind, slack))

    def final_checks(self, dmem=(), counters=True, end=None, channels=range(12)):
        """Counts and data memory reads, each resolved from the model.

        With end given, the reads are placed to finish at that time.
        """
        reads = [(host.OVERRUN_COUNT, 0, 0xFFFFFFFF, ("overruns",)), (host.ALARM, 0, 0x3, ("alarm",))]
        if self.routines:
            reads.append((host.EVENT_COUNT, 0, 0xFFFFFFFF, ("events", 0)))
        if self.routines and counters and "frame.S" in self.routines:
            reads += [(0x008, 0xFFFFFFFF, 1), (0x00C, 0xFFFFFFFF, 1), (0x010, 0xFFFFFFFF, 0),
                      (0x014, 0xFFFFFFFF, 0)]
        if self.routines and counters and "channel.S" in self.routines:
            for channel in channels:
                base = 0x20 + 8 * channel
                reads += [(base, 0xFFFFFFFF, 0), (base + 4, 0x00FFFFFF, 0)]
        reads += list(dmem)

        if end is not None:
            cycles = int((end - self.script.now) / host.CORE_NS) - len(reads) * host.READ_CYCLES
            if cycles > 0:
                self.script.wait(cycles)
        for read in reads:
            if len(read) == 4:
                address, data, mask, check = read
                self.script.read(address, data, mask, check)
            else:
                self.read_dmem(*read)


# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

def bist_window(run):
    begin = run.bist
    return begin, begin + BIST_CYCLES[0] * host.CORE_NS, begin + BIST_CYCLES[1] * host.CORE_NS


def receiver_events(run):
    """Receive events at stream entries from the script's directives."""
    script = run.script
    events = {}

    def add(entry, event):
        events.setdefault(max(entry, 0), []).append(event)

    for operation in script.operations:
        if operation.code == host.OP_RX_LOS:
            entry = script.rx_entry(operation.start) + 1
            add(entry, ("los", operation.data))
            add(entry - 16, ("blind", 48))
            run.los_events.append((operation.start, operation.data))

    # A configuration that changes channels arrives a few cycles after its
    # write, which the script places only to the margin. No pointer may be
    # evaluated in that reach.
    config = run.config
    for operation in script.operations:
        if operation.code != host.OP_WRITE or operation.address != host.LINE_CONFIG or operation.data == config:
            continue
        config = operation.data
        entry = script.rx_entry(operation.end) + 1
        first = script.rx_entry(operation.end - system.MARGIN)
        last = script.rx_entry(operation.end + system.MARGIN)
        if entry <= 0 or entry >= len(run.rx_line):
            continue
        for position in range(first, last + 1):
            if 0 <= (position - run.rx_offset) % sdh.FRAME_BYTES - sdh.POINTER_ROW * sdh.ROW_BYTES < POINTER_BYTES:
                raise ValueError("%s: LINE_CONFIG at %.0f ns may arrive in a pointer row"
                                 % (run.name, operation.end))
        add(entry, ("config", config))
        add(first, ("blind", last - first + 1))

    holds = [(begin, end, end) for begin, end in run.rx_resets]
    if run.bist is not None:
        holds.append(bist_window(run))
    for begin, earliest, latest in holds:
        first = script.rx_entry(begin - system.MARGIN)
        last = script.rx_entry(latest + system.MARGIN)
        add(script.rx_entry(begin) + 1, ("reset", 1))
        add(script.rx_entry(latest) + 1, ("reset", 0))

        # a frame start between the earliest and latest release leaves the
        # frame search open, so the search that follows stays unchecked
        search = 0
        release = script.rx_entry(earliest - system.MARGIN)
        for frame in range(run.rx_frames + 1):
            if release <= run.rx_entry_of(frame) + 24 <= last:
                search = 2 * sdh.FRAME_BYTES
        add(first, ("blind", last - first + BLIND + search))
    return events


def defect_intervals(run, receiver):
    script = run.script
    intervals = []
    oof_since = 0.0
    for entry, change in receiver.changes:
        time = script.rx_time(min(entry, len(run.rx_line) - 1))
        if change == "oof" and oof_since is None:
            oof_since = time
        elif change == "inframe" and oof_since is not None:
            intervals.append((oof_since, time))
            oof_since = None
    if oof_since is not None:
        intervals.append((oof_since, script.now + 1e9))
    intervals += [(begin, end) for begin, end in script.stops]
    los_since = None
    for time, level in run.los_events:
        if level and los_since is None:
            los_since = time
        elif not level and los_since is not None:
            intervals.append((los_since, time))
            los_since = None
    if los_since is not None:
        intervals.append((los_since, script.now + 1e9))
    return intervals


def resolve_abort(run, cores, operation):
    """ABORT_INFO, the abort and overrun alarms or the pins that follow
    them, with no abort near the sampling time. An overrun bit that the
    timing leaves open is not compared."""
    kind = operation.check[0]
    sample = operation.start
    if operation.code != host.OP_PINS:
        sample += READ_SAMPLE * host.CORE_NS
    for core in cores:
        if core.abort_near(sample - run.margin, sample + run.margin):
            raise ValueError("%s: %s read at %.0f ns is too close to an abort" % (run.name, kind, sample))
    core = cores[0]
    abort = core.abort_alarm(sample)
    overrun = {each.overrun_alarm(time) for each in cores for time in (sample - run.margin, sample + run.margin)}
    known = len(overrun) == 1
    alarm = abort * ALARM_ABORT | (max(overrun) * ALARM_OVERRUN if known else 0)
    if kind == "abort_info":
        operation.data = core.abort_info(sample)
        operation.mask = 0x1FFF
    elif kind == "alarm":
        operation.data = alarm
        operation.mask = ALARM_ABORT | (ALARM_OVERRUN if known else 0)
    else:
        alarm_mask = operation.check[1]
        operation.data = (0 if alarm & alarm_mask else host.PIN_IRQ_N) | (host.PIN_ALARM_CORE if alarm else 0)
        operation.mask = host.PIN_IRQ_N | host.PIN_ALARM_CORE
        if not known and not abort:
            operation.mask &= ~host.PIN_ALARM_CORE
        if not known and alarm_mask & ALARM_OVERRUN and not alarm & alarm_mask:
            operation.mask &= ~host.PIN_IRQ_N


def resolve_levels(run):
    """STATUS reads and alarm_rx samples from the receive model's OOF, LOF
    and channel states. A level that changes near the sampling time is
    refused, so every read placed by a run is compared in full."""
    script = run.script
    receiver = run.receiver
    for operation in script.operations:
        if operation.check is None or operation.check[0] not in ("status", "alarm_rx"):
            continue
        kind, channels = operation.check
        sample = operation.start
        if kind == "status":
            sample += READ_SAMPLE * host.CORE_NS
            levels = [("oof", STATUS_OOF), ("lof", STATUS_LOF)]
            levels += [(("state", channel), 1 << (16 + channel)) for channel in channels]
        else:
            levels = [("lof", host.PIN_ALARM_RX)]
        config = system.last_before([(each.end, each.data) for each in script.operations
                                     if each.code == host.OP_WRITE and each.address == host.LINE_CONFIG], sample)
        used = {channel.number for channel in sdh.channel_plan(config & 0xF)}
        operation.data = 0
        operation.mask = 0
        for name, bit in levels:
            if isinstance(name, tuple) and (name[1] not in used or not config >> (16 + name[1]) & 1):
                operation.mask |= bit
                continue
            seen = {receiver.level_at(name, script.rx_entry(sample + delta))
                    for delta in (-LEVEL_MARGIN, LEVEL_MARGIN)}
            if len(seen) != 1:
                raise ValueError("%s: %s changes within %.0f ns of the sample at %.0f ns"
                                 % (run.name, name, LEVEL_MARGIN, sample))
            level = seen.pop()
            if isinstance(name, tuple):
                level = level != receive.NORM
            operation.data |= bit if level else 0
            operation.mask |= bit


def refuse_free_order(run, cores, operation, word):
    """A DMEM word that a host write and a processor store may have reached
    in either order is not read afterwards."""
    for core in cores:
        for when, address in core.conflicts:
            if address == word and when < operation.end + run.margin:
                raise ValueError("%s: DMEM word %03x read at %.0f ns was written by the host at %.0f ns "
                                 "next to a store of an event" % (run.name, word, operation.start, when))


def check_fixed_reads(run, cores):
    """Fixed reads of DMEM agree with every core model from the host's last
    write of the word on."""
    for operation in run.script.operations:
        address = operation.address - host.DMEM
        if operation.check is not None or operation.code != host.OP_READ or not 0 <= address < 0x400:
            continue
        refuse_free_order(run, cores, operation, address)
        for core in cores:
            written = max([when for when, word, _ in core.dmem_writes
                           if word == address and when <= operation.start], default=None)
            for snapshot in core.window(operation.start, operation.end):
                if written is not None and snapshot.time < written:
                    continue
                if (snapshot.dmem[address] ^ operation.data) & operation.mask:
                    raise ValueError("%s: DMEM word %03x read at %.0f ns expects %08x, the model holds %08x"
                                     % (run.name, address, operation.start, operation.data,
                                        snapshot.dmem[address]))


def resolve_reads(run, cores):
    """Expected reads over every core model, one per power-up content and
    one per place of each cut."""
    check_fixed_reads(run, cores)
    for operation in run.script.operations:
        if operation.check is None:
            continue
        kind = operation.check[0]
        if kind in ("status", "alarm_rx"):
            continue
        if kind in ("abort_info", "alarm", "pins"):
            resolve_abort(run, cores, operation)
            continue
        snapshots = [snapshot for core in cores for snapshot in core.window(operation.start, operation.end)]
        if kind == "dmem":
            _, address, mask, slack = operation.check
            refuse_free_order(run, cores, operation, address // 4)
            values = [snapshot.dmem[address // 4] & mask for snapshot in snapshots]
            if len(set(values)) == 1 and not slack:
                operation.data = values[0]
                operation.mask = mask
            elif mask == 0xFFFFFFFF:
                operation.code = host.OP_RANGE
                operation.data = max(0, min(values) - slack)
                operation.mask = max(values) + slack
            else:
                keep = 0
                for lane in range(4):
                    lane_mask = mask & (0xFF << 8 * lane)
                    if len({value & lane_mask for value in values}) == 1:
                        keep |= lane_mask
                operation.data = values[0] & keep
                operation.mask = keep
        elif kind == "overruns":
            values = [snapshot.overruns for snapshot in snapshots]
            operation.data = min(values)
            if max(values) != min(values):
                operation.code = host.OP_RANGE
                operation.mask = max(values)
        else:
            _, slack = operation.check
            values = [getattr(snapshot, kind) for snapshot in snapshots]
            operation.code = host.OP_RANGE
            operation.data = max(0, min(values) - slack)
            operation.mask = max(values) + slack + (system.TABLE_ENTRIES if kind == "events" else 1)


def tx_flips(run, frames, starts):
    """Flips of the transmit toggle as the core sees them.

    The line flips the toggle at the end of row 9's overhead in every frame
    that it sends, from each line start up to the next transmit reset or
    BIST. A release from the margin before a flip up to the margin after
    the next frame start may fall on either side of it.
    """
    script = run.script
    holds = sorted([begin for begin, _ in run.tx_resets] + ([run.bist] if run.bist is not None else []))
    flips = []
    for start in starts:
        if not start.exact:
            raise ValueError("%s: the line start in frame %d is not exact" % (run.name, start.frame))
        begin = script.add_time(run.add_entry_of(start.frame))
        stop = next((time for time in holds if time > begin), None)
        for frame in range(start.frame, frames):
            time = script.add_time(run.add_entry_of(frame, 8, sdh.TOH_BYTES - 1) + transmit.FLIP_DELAY)
            if stop is not None and time > stop - system.MARGIN:
                if time < stop + system.MARGIN:
                    raise ValueError("%s: flip of frame %d next to a transmit reset" % (run.name, frame))
                break
            following = script.add_time(run.add_entry_of(frame + 1) + transmit.LATENCY)
            flips.append(system.Flip(frame, time, time - system.MARGIN, following + system.MARGIN))
    return flips


def tx_starts(run):
    """Line starts at power-up, after each transmit reset and after BIST.

    The line starts at the first C1 marker after the add domain leaves reset,
    at power-up that of the first framed add frame.
    The start is exact when no marker can fall between the earliest and the
    latest release.
    """
    script = run.script
    starts = [transmit.LineStart(run.unframed, 0 if run.unframed else None)]
    holds = [(begin, end, end) for begin, end in run.tx_resets]
    if run.bist is not None:
        holds.append(bist_window(run))
    for begin, earliest, latest in holds:
        lost = max(0, script.add_entry(begin - system.MARGIN) - transmit.LATENCY)
        early = script.add_entry(earliest - system.MARGIN)
        late = script.add_entry(latest + system.MARGIN)
        frame = late // sdh.FRAME_BYTES
        while transmit.marker_entry(frame) <= late:
            frame += 1
        exact = transmit.marker_entry(frame - 1) < early

        # The counters run unaligned from the release to the marker, and must
        # count out the 88 bytes of a B3 row before the line is on.
        if late + 2 * sdh.ROW_BYTES > frame * sdh.FRAME_BYTES:
            raise ValueError("%s: transmit release too close to frame %d" % (run.name, frame))
        starts.append(transmit.LineStart(frame, lost, exact))
    return starts


def loosen(run, overhead, frames):
    """Sequence bytes near a disturbance of the scheduler frame are loose."""
    script = run.script
    for begin, end in run.loose:
        first = max(0, script.add_entry(begin - system.MARGIN) // sdh.FRAME_BYTES)
        last = script.add_entry(end + system.MARGIN) // sdh.FRAME_BYTES + 3
        for frame in range(first, min(last + 1, frames)):
            for key in system.SEQUENCE_BYTES:
                if transmit.is_sequence(overhead[frame].get(key)):
                    overhead[frame][key] = ("sequence", False)


def model(run):
    script = run.script
    end_time = script.now

    # receive path
    receiver = receive.Receiver(run.au4, run.config >> 16 if run.traffic else 0)
    drop = receiver.run(run.rx_line, receiver_events(run))
    captures = [dict(frame, time=script.rx_time(frame["entry"]) + system.PULSE_LATENCY)
                for frame in receiver.frames]
    rx_resets = [begin for begin, _ in run.rx_resets]
    if run.bist is not None:
        rx_resets.append(run.bist)
    run.receiver = receiver
    run.drop = drop
    resolve_levels(run)

    # core
    core = None
    if run.program is not None:
        defects = defect_intervals(run, receiver) if run.rx_frames else [(host.RESET_RELEASE, end_time + 1e9)]
        # The receive halves hold unknown values until they are first
        # written, so the reads must hold for random and for zero contents.
        bist_times = [run.bist] if run.bist is not None else []
        cores = [system.Core(script.operations, run.program, captures, rx_resets, defects, end_time, value,
                             bist_times=bist_times, near_resets=run.near_resets)
                 for value in (None, 0)]
        for each in cores:
            each.simulate()
        resolve_reads(run, cores + cores[0].cut_variants())
        core = cores[0]
    run.core = core

    # transmit path
    run.tx = []
    if run.add_frames:
        frames = run.add_frames
        starts = tx_starts(run)
        if core is not None:
            flips = tx_flips(run, frames, starts)
            restarts = [begin for begin, _ in run.tx_resets]
            clears = [run.bist] if run.bist is not None else []
            halves = system.transmit_halves(core, flips, restarts, clears, frames)
            overhead = system.overhead_bytes(halves)
            loosen(run, overhead, frames)
            run.flips = flips
            run.tx_halves = halves
        else:
            # March C- leaves every buffer word at zero
            zero_from = starts[-1].frame if run.bist is not None else frames
            overhead = [{} if frame < zero_from else None for frame in range(frames)]
            for frame in range(frames):
                values = overhead[frame]
                overhead[frame] = {(row, column): (0x00 if values is None else transmit.UNKNOWN)
                                   for row in range(9) for column in range(9)}
        transmitter = transmit.Transmitter(run.au4, run.config >> 16)

        def overhead_of(frame):
            return {key: value for key, value in overhead[frame].items() if sdh.from_overhead_buffer(*key)}

        run.tx_starts = starts
        run.tx_frames = transmitter.run(run.add_bus, overhead_of, starts)
        run.tx = transmit.expectation(run.tx_frames)


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def write_run(run, folder):
    os.makedirs(folder, exist_ok=True)
    for name in ("rx_line.hex", "add_bus.hex", "drop_expect.hex", "tx_expect.hex", "status_expect.hex"):
        path = os.path.join(folder, name)
        if os.path.exists(path):
            os.remove(path)

    vectors.write_lines(os.path.join(folder, "spi_script.hex"), run.script.lines(),
                        "OP ADDR DATA MASK, see README.rst")
    if run.rx_frames:
        vectors.write_stream(os.path.join(folder, "rx_line.hex"), [(value,) for value in run.rx_line],
                             "%02x", "rx_data")
        first = next(i for i, (_, spe, j1, check) in enumerate(run.drop)
                     if j1 and not spe and check == receive.CHECK_ALL)
        vectors.write_stream(os.path.join(folder, "drop_expect.hex"), run.drop[first:],
                             "%02x %x %x %x", "DD S J K, entry 0 is receive entry %d" % first)
        words = []
        for number, frame in enumerate(run.receiver.frames):
            for word in range(96, 128):
                if word in frame["words"]:
                    words.append("%x %02x %08x" % (number, word, frame["words"][word]))
        vectors.write_lines(os.path.join(folder, "status_expect.hex"), words, "FRAME WORD VALUE")
    if run.add_frames:
        vectors.write_stream(os.path.join(folder, "add_bus.hex"), run.add_bus[:run.add_length], "%02x %x %x",
                             "add_data add_spe add_j1")
        start = transmit.FIRST_COMPARED * sdh.FRAME_BYTES
        vectors.write_stream(os.path.join(folder, "tx_expect.hex"), run.tx[start:run.add_length],
                             "%02x %x %02x %02x", "DD C AA SS, entry 0 is add entry %d" % start)


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def table(*groups):
    """Entries from consecutive groups of (label, context, arguments)."""
    plan = {}
    for label, context, arguments in groups:
        for argument in arguments:
            plan[len(plan)] = (label, context, argument)
    return plan


FRAME_ENTRY    = ("frame", 0, [0])
CHANNEL_ENTRY  = ("channel", 1, range(12))
TRACE_ENTRY    = ("trace", 2, range(12))
COPY_ENTRIES   = [("copy_rsoh", 3, [0]), ("copy_msoh", 3, [0])]
OVERHEAD_ENTRY = ("overhead", 4, [0])
OVERHEAD_SLOT  = 15
OVERHEAD_LATE  = 40


def filled(plan, label, context, arguments):
    """The plan with every free table entry running one filler routine."""
    plan = dict(plan)
    free = [entry for entry in range(system.TABLE_ENTRIES) if entry not in plan]
    for k, entry in enumerate(free):
        plan[entry] = (label[k % len(label)], context, arguments(k))
    return plan


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def run_workload():
    plan = table(FRAME_ENTRY, CHANNEL_ENTRY, *COPY_ENTRIES, OVERHEAD_ENTRY)
    plan = filled(plan, ["copy_msoh", "copy_rsoh"], 3, lambda k: 0)
    run = Run("workload", ["frame.S", "channel.S", "overhead.S", "copy.S"], plan)
    run.line_errors += [(6, 5000, 0x01), (6, 7001, 0x30), (7, 300, 0x80)]
    run.b3_errors[4] = {7: 0x11}
    run.rx_actions.update({(3, 6): "inc", (6, 7): "dec"})
    run.add_actions.update({(0, 4): "inc", (5, 5): "dec", (6, 6): "inc", (10, 7): "inc"})
    run.setup()

    # every entry fires for three frames before the reads end
    run.final_checks(end=run.script.now + 3 * FRAME_NS)
    run.close()
    return run


def run_standby():
    run = Run("standby", traffic=False)
    script = run.script
    script.rx_los(1)
    run.setup()
    script.write(host.CONTROL, host.SCHED_ENABLE)
    script.wait(system.FLYWHEEL_CYCLES + 1000)
    script.read(host.STATUS, STATUS_LOS | STATUS_OOF, STATUS_LOS | STATUS_OOF)
    script.read(host.EVENT_COUNT, 0)
    script.pins(host.PIN_IRQ_N | host.PIN_ALARM_RX, 0x1F)
    run.final_checks()
    run.close()
    return run


def reset_twice(run, bit, wait, entry_of, first, second):
    """Reset one domain after one configuration write, then after two."""
    script = run.script
    wait(entry_of(first, 4))
    run.domain_reset(bit)
    script.poll(host.STATUS, STATUS_ACKS, STATUS_ACKS, host.READ_CYCLES)
    run.write_config()
    wait(entry_of(second, 4))
    run.domain_reset(bit)
    script.poll(host.STATUS, STATUS_ACKS, STATUS_ACKS, host.READ_CYCLES)


# receive frames whose row 5 takes a receive reset, the first with the
# receive toggle at 1
RX_RESET_FRAMES = (3, 4)


def run_reset_rx():
    run = Run("reset_rx", ["frame.S"], table(FRAME_ENTRY))
    run.line_errors += [(1, 4000, 0x03), (6, 8000, 0x01)]
    run.setup()
    reset_twice(run, host.RX_RESET, run.script.wait_rx, run.rx_entry_of, *RX_RESET_FRAMES)
    run.script.wait_rx(run.rx_entry_of(8, 0, 400))
    run.final_checks()
    run.close()
    run.verify = cleared_without_pulse
    return run


def cleared_without_pulse(run):
    """The first receive reset comes with the toggle at 1, whose clearing
    edge gives no pulse, and the first capture after the reset does."""
    begin, end = run.rx_resets[0]
    receive_toggle_at_one(run, begin)
    core = run.core
    after = [index for index, capture in enumerate(core.captures) if capture["time"] > end]
    if not after or after[0] not in core.pulse_captures:
        raise ValueError("%s: no frame pulse at the first capture after the receive reset" % run.name)


# add frames whose row 5 takes a transmit reset, each with the toggle at 1
TX_RESET_FRAMES = (3, 7)


def run_reset_tx():
    """Transmit resets with the toggle at 1, each after an event that stored
    into half 0.

    The scheduler stops before the first reset and stays stopped up to the
    second flip after the line is back, so the add frames after those flips
    send half 1 as it stood at the last flip before the reset. After the
    second reset one event stores before the first flip, and every later
    frame sends its overhead.
    """
    plan = {OVERHEAD_LATE: ("overhead", 4, 0)}
    run = Run("reset_tx", ["overhead.S"], plan)

    # justification asked in a first frame, where no J1 was seen before it
    run.add_actions[(0, 3)] = "inc"
    run.setup()
    script = run.script
    first, second = TX_RESET_FRAMES
    script.wait_add(run.add_entry_of(first, 3))
    run.scheduler_stops.append(run.control(0).end)
    script.wait_add(run.add_entry_of(first, 4))
    run.domain_reset(host.TX_RESET, 0)
    script.poll(host.STATUS, STATUS_ACKS, STATUS_ACKS, host.READ_CYCLES)
    run.write_config()
    script.wait_add(run.add_entry_of(first + 3, 1))
    run.control(host.SCHED_ENABLE)

    script.wait_add(run.add_entry_of(second, 4))
    run.domain_reset(host.TX_RESET)
    script.poll(host.STATUS, STATUS_ACKS, STATUS_ACKS, host.READ_CYCLES)
    script.wait_add(run.add_entry_of(second + 1, 4))
    run.scheduler_stops.append(run.control(0).end)
    script.wait_add(run.add_entry_of(second + 3, 8, sdh.TOH_BYTES))
    run.final_checks()
    run.close()
    run.verify = stopped_around_resets

    # every channel withdrawn after the lines, so tx_clk stops behind two zero bytes
    script.wait_add(run.add_length - 1)
    script.wait(OUTPUT_DRAIN)
    script.write(host.LINE_CONFIG, AU4_MASK)
    script.wait(64)
    script.pins(host.PIN_TX_OFF, host.PIN_TX_OFF)
    return run


def stopped_around_resets(run):
    """Both transmit resets come with the toggle at 1. An event stores after
    the last flip before the first reset and before the scheduler stops, and
    another between the second reset and the next stop, and the frames
    after the next two flips of each are compared."""
    restarts = [host.RESET_RELEASE] + [begin for begin, _ in run.tx_resets]
    for previous, begin in zip(restarts, restarts[1:]):
        before = [flip for flip in run.flips if previous < flip.time < begin]
        if len(before) % 2 != 1:
            raise ValueError("%s: the toggle is not at 1 at the reset at %.0f ns" % (run.name, begin))
    last = [flip for flip in run.flips if flip.time < run.tx_resets[0][0]][-1]
    stores_before_flip(run, last.time, run.scheduler_stops[0])
    stores_before_flip(run, run.tx_resets[1][1], run.scheduler_stops[1])


def stores_before_flip(run, after, stop):
    """An event stores between a time and a scheduler stop, no event stores
    from the stop up to the second flip after it, and the sequence bytes of
    the add frames after those two flips are compared."""
    flips = [flip for flip in run.flips if flip.time > stop][:2]
    if len(flips) < 2:
        raise ValueError("%s: fewer than two flips after %.0f ns" % (run.name, stop))
    if not any(after + system.MARGIN < event.time < stop - system.MARGIN and event.variants
               for event in run.core.releases):
        raise ValueError("%s: no overhead event between %.0f ns and the scheduler stop" % (run.name, after))
    if stop > flips[0].earliest:
        raise ValueError("%s: the scheduler stops too close to the flip at %.0f ns" % (run.name, flips[0].time))
    if any(stop - system.MARGIN < event.time < flips[1].latest and event.variants for event in run.core.releases):
        raise ValueError("%s: an overhead event runs before the flip at %.0f ns" % (run.name, flips[1].time))
    for flip in flips:
        frame = flip.frame + 1
        line = run.tx_frames[frame] if transmit.FIRST_COMPARED <= frame < len(run.tx_frames) else None
        kinds = {line[sdh.toh_position(row, column)] for row, column in system.SEQUENCE_BYTES} if line else set()
        if not kinds or not all(transmit.is_sequence(kind) for kind in kinds):
            raise ValueError("%s: the sequence bytes of add frame %d are not compared" % (run.name, frame))
    return [flip.frame + 1 for flip in flips]


# receive frames of the core resets in reset_core_running, with the
# transmit toggle at 1 and then at 0
CORE_RESET_FRAMES = (3, 6)

# Receive frames and rows of the core resets of reset_core. The receive line
# starts 3,000 bytes late, so every frame pulse falls about 52 us after a
# transmit flip. The first two resets keep the scheduler enabled with the
# receive toggle at 1. At the first a flip falls between the release and
# the first frame pulse after it, and at the second between that pulse and
# the flywheel's next frame start. The last two stop the scheduler with the
# transmit toggle at 1 and at 0.
RX_READ_RESET   = (3, 1)
ALIGN_RESET     = (5, 7)
HELD_RESETS     = ((7, 3), (10, 3))
CORE_RX_OFFSET  = 3000
J0_BYTE         = (0, 6)


def run_reset_core():
    """Core resets with the line running, then a pad reset after the lines.

    The first two core resets keep the scheduler enabled with the receive
    toggle at 1. After the first the overhead event in entry 0, released as
    the core leaves reset, must read the last complete frame, and after the
    second the scheduler must align at the first frame pulse. The last two
    fall after the frame's overhead event, and the scheduler stays stopped
    until the second flip after each, so the add frames after those flips
    must send what the event stored before the reset.
    """
    plan = {0: ("overhead", 4, 0), 1: ("frame", 0, 0)}
    run = Run("reset_core", ["frame.S", "overhead.S"], plan)
    run.rx_offset = CORE_RX_OFFSET
    run.line_errors += [(4, 6000, 0x01), (RX_READ_RESET[0] - 1, sdh.toh_position(*J0_BYTE), 0x5A)]
    run.setup()
    script = run.script

    # scheduler enabled through the reset, so entry 0 is released at once
    for frame, row in (RX_READ_RESET, ALIGN_RESET):
        script.wait_rx(run.rx_entry_of(frame, row))
        begin = run.control(host.SCHED_ENABLE | host.CORE_RESET).end
        script.wait(64)
        end = run.control(host.SCHED_ENABLE).end
        run.core_resets.append((begin, end))

    # scheduler stopped up to the second flip after the reset
    for (frame, row), reconfigure in zip(HELD_RESETS, (False, True)):
        if reconfigure:
            run.write_config()
        script.wait_rx(run.rx_entry_of(frame, row))
        begin = run.control(host.CORE_RESET).end
        script.wait(64)
        end = run.control(0).end
        run.read_dmem(0x010)
        run.core_resets.append((begin, end))
        script.wait_add(run.add_entry_of(frame + 2, 1))
        run.control(host.SCHED_ENABLE)
    script.wait_add(run.add_entry_of(HELD_RESETS[-1][0] + 2, 8, sdh.TOH_BYTES))
    run.final_checks()
    run.close()
    run.verify = checked_across_core_resets

    # pad reset after the lines, then a write in the first cycle after it
    script.wait_rx(len(run.rx_line) - 1)
    script.wait_add(run.add_length - 1)
    script.wait(OUTPUT_DRAIN)
    script.pad_reset(40)
    script.write(host.ALARM_MASK, 1)
    script.range(host.ALARM_MASK, 0, 1)
    script.read(host.ID, ID_VALUE)
    script.read(host.CONTROL, 0)
    script.read(host.LINE_CONFIG, 0)
    script.pins(host.PIN_IRQ_N, host.PIN_IRQ_N | host.PIN_ALARM_CORE | host.PIN_BIST_DONE | host.PIN_BIST_FAIL)
    return run


def checked_across_core_resets(run):
    read, align = run.core_resets[:2]
    aligned_after_core_reset(run, *align)
    first_event_after_core_reset(run, *read)
    held_across_core_resets(run, run.core_resets[2:4])


def held_across_core_resets(run, resets=None):
    """The toggle stands at 1 at the first core reset and at 0 at the second,
    and an event stores after the last flip before each."""
    for (begin, _), toggle in zip(resets or run.core_resets, (1, 0)):
        before = [flip for flip in run.flips if flip.time < begin]
        if len(before) % 2 != toggle:
            raise ValueError("%s: the toggle is not at %d at the core reset at %.0f ns" % (run.name, toggle, begin))
        stores_before_flip(run, before[-1].time, begin)


def receive_toggle_at_one(run, time):
    if len([capture for capture in run.core.captures if capture["time"] < time]) % 2 != 1:
        raise ValueError("%s: the receive toggle is not at 1 at %.0f ns" % (run.name, time))


def aligned_after_core_reset(run, begin, end):
    """The first capture after a core reset with the receive toggle at 1
    gives a frame pulse, and without that pulse the add frame after the next
    flip would send other overhead."""
    receive_toggle_at_one(run, begin)
    core = run.core
    first = next(index for index, capture in enumerate(core.captures) if capture["time"] > end)
    pulses = [index for index in core.pulse_captures if core.captures[index]["time"] > end]
    if pulses[:1] != [first]:
        raise ValueError("%s: the scheduler does not align at the first receive flip after %.0f ns"
                         % (run.name, end))

    unaligned = system.Core(*core.arguments, bist_times=core.bist_times)
    kept = [index for index in unaligned.pulse_captures if index != first]
    unaligned.pulse_captures = kept
    unaligned.pulse_times = [unaligned.captures[index]["time"] for index in kept]
    unaligned.simulate()
    restarts = [when for when, _ in run.tx_resets]
    halves = system.transmit_halves(unaligned, run.flips, restarts, [], run.add_frames)
    flip = next(flip for flip in run.flips if flip.time > core.captures[first]["time"])
    frame = flip.frame + 1
    line = run.tx_frames[frame]
    if halves[frame] == run.tx_halves[frame] or \
            not all(transmit.is_sequence(line[sdh.toh_position(*key)]) for key in system.SEQUENCE_BYTES):
        raise ValueError("%s: add frame %d does not show the alignment after %.0f ns" % (run.name, frame, end))


# Row of the core resets with the scheduler running. The flywheel frame that
# starts at the release then runs its overhead event clear of the flip.
CORE_RESET_RUNNING_ROW = 2


def run_reset_core_running():
    """Core resets with the toggle at 1 and at 0, as in reset_core, but with
    the scheduler enabled throughout, so an event stores before each flip.
    """
    plan = table(FRAME_ENTRY)
    plan[OVERHEAD_LATE] = ("overhead", 4, 0)
    run = Run("reset_core_running", ["frame.S", "overhead.S"], plan)
    run.setup()
    script = run.script
    for frame in CORE_RESET_FRAMES:
        script.wait_rx(run.rx_entry_of(frame, CORE_RESET_RUNNING_ROW))
        begin = run.control(host.SCHED_ENABLE | host.CORE_RESET).end
        script.wait(64)
        end = run.control(host.SCHED_ENABLE).end
        run.read_dmem(0x010)
        run.core_resets.append((begin, end))
    script.wait_add(run.add_entry_of(CORE_RESET_FRAMES[-1] + 2, 8, sdh.TOH_BYTES))
    run.final_checks()
    run.close()
    run.verify = running_across_core_resets
    return run


def running_across_core_resets(run):
    """The toggle stands at 1 at the first core reset and at 0 at the
    second, and events store before each of the next two flips, the first
    of them before the reset."""
    for (begin, end), toggle in zip(run.core_resets, (1, 0)):
        before = [flip for flip in run.flips if flip.time < begin]
        if len(before) % 2 != toggle:
            raise ValueError("%s: the toggle is not at %d at the core reset at %.0f ns" % (run.name, toggle, begin))
        stores_between_flips(run, before[-1].latest, end)


def stores_between_flips(run, after, reset):
    """An event stores between a time and the first flip after a reset and
    another between that flip and the next, and the sequence bytes of the
    add frames after both flips are compared."""
    flips = [flip for flip in run.flips if flip.time > reset][:2]
    if len(flips) < 2:
        raise ValueError("%s: fewer than two flips after %.0f ns" % (run.name, reset))
    windows = [(after, flips[0].earliest), (flips[0].latest, flips[1].earliest)]
    for begin, end in windows:
        if not any(begin + system.MARGIN < event.time < end - system.MARGIN and event.variants
                   for event in run.core.releases):
            raise ValueError("%s: no overhead event between %.0f ns and %.0f ns" % (run.name, begin, end))
    for flip in flips:
        frame = flip.frame + 1
        line = run.tx_frames[frame] if transmit.FIRST_COMPARED <= frame < len(run.tx_frames) else None
        kinds = {line[sdh.toh_position(row, column)] for row, column in system.SEQUENCE_BYTES} if line else set()
        if not kinds or not all(transmit.is_sequence(kind) for kind in kinds):
            raise ValueError("%s: the sequence bytes of add frame %d are not compared" % (run.name, frame))


def run_rx_clock_stop():
    """K2 is sent from the first capture on, then rx_clk stops for 10 frames.

    The overhead event sits late in the frame, so that it reads the first
    captured half without doubt about the switch.
    """
    plan = {OVERHEAD_LATE: ("overhead", 4, 0)}
    plan = filled(plan, ["copy_rsoh", "copy_msoh"], 3, lambda k: 0)
    run = Run("rx_clock_stop", ["overhead.S", "copy.S"], plan)
    run.setup(load=False)
    run.load(entries=[OVERHEAD_LATE])
    script = run.script
    script.write(host.ALARM_MASK, ALARM_RX_CLOCK)

    # the rest of the table is written while rx_clk is stopped
    stopped = run.rx_entry_of(3, 5)
    script.wait_rx(stopped)
    stop_periods = 10 * sdh.FRAME_BYTES
    script.rx_stop(stop_periods)
    run.write_table([entry for entry in plan if entry != OVERHEAD_LATE])
    script.read(host.STATUS, STATUS_OOF, STATUS_OOF | STATUS_RX_CLK)
    script.pins(host.PIN_ALARM_RX, host.PIN_IRQ_N | host.PIN_ALARM_RX)
    script.read(host.EVENT_COUNT, 0, 0, ("events", 0))
    script.wait(5 * system.FLYWHEEL_CYCLES)
    script.read(host.EVENT_COUNT, 0, 0, ("events", 0))

    # rx_clk back: the sticky loss alarm clears and irq_n goes high
    script.wait_rx(stopped + 2000)
    script.write(host.ALARM, ALARM_RX_CLOCK)
    script.pins(host.PIN_IRQ_N, host.PIN_IRQ_N)
    run.final_checks()
    run.close()
    return run


def capture_time(run, frame):
    """Time at which the capture written at a receive frame start reaches the core."""
    return run.script.rx_time(run.rx_entry_of(frame)) + system.PULSE_LATENCY


def signed_shift(run, cycles):
    """Receive bytes that move a pulse later by cycles modulo a flywheel frame.

    Negative counts remove bytes, which moves it earlier by less than half
    a frame instead.
    """
    period = system.FLYWHEEL_CYCLES * host.CORE_NS
    shift = (cycles * host.CORE_NS) % period
    if shift > period / 2:
        shift -= period
    return int(round(shift / run.script.rx_period))


def los_event(run, frame, shift):
    """LOS in row 2 of a frame, with the line back shifted by shift bytes."""
    script = run.script
    script.wait_rx(run.rx_entry_of(frame, 1, 100))
    begin = script.now
    script.rx_los(1)
    script.wait(64)
    script.pins(host.PIN_ALARM_RX, host.PIN_ALARM_RX)
    script.wait_rx(run.rx_entry_of(frame, 1, 900 + max(0, -shift)))
    script.rx_los(0)
    run.loose.append((begin, script.now + 3 * FRAME_NS))


# frame cut by LOS, frame whose capture gave the last pulse, frame whose
# capture gives the next
LOS_PULSES = ((4, 4, 6), (7, 6, 9))


def run_reframe():
    """First frame pulses after a frame search, at chosen flywheel cycles.

    The receiver is in frame from frame 1 on, its first capture at frame 3
    only arms the pulse detector, and the capture at frame 4 gives the first
    pulse. LOS cuts frames 4 and 7, whose captures, written when the counter
    that the new search reloaded wraps two frames later, give the next first
    pulses.
    """
    # a full table, so that each cut frame leaves entries to skip
    plan = filled(table(FRAME_ENTRY), ["copy_rsoh"], 3, lambda k: 0)
    run = Run("reframe", ["frame.S", "copy.S"], plan, rx_ppm=-20)
    run.line_errors += [(2, 3000, 0x01), (5, 3000, 0x02), (8, 3000, 0x04)]
    run.setup()
    period = system.FLYWHEEL_CYCLES * host.CORE_NS
    place = sdh.ROW_BYTES + 400

    def place_pulses(targets):
        """Idle bytes and the two shifts that place the three pulses, and
        the growth of the receive stream that they cost."""
        run.gaps = []
        run.rx_offset = 0
        first = capture_time(run, 4) - host.RESET_RELEASE
        run.rx_offset = int(round(((targets[0] * host.CORE_NS - first) % period) / run.script.rx_period))
        for (cut, before, after), target in zip(LOS_PULSES, targets[1:]):
            elapsed = (capture_time(run, after) - capture_time(run, before)) / host.CORE_NS
            run.gaps.append((run.rx_offset + cut * sdh.FRAME_BYTES + place, signed_shift(run, target - elapsed)))
        return run.rx_offset + sum(shift for _, shift in run.gaps)

    place_pulses(min(itertools.permutations((200, 6000, 14000)), key=place_pulses))
    for (cut, _, _), (_, shift) in zip(LOS_PULSES, list(run.gaps)):
        los_event(run, cut, shift)
    run.script.wait_rx(run.rx_entry_of(9, 0, 1200))
    run.read_register(host.SKIP_COUNT, "skipped", 4)
    run.final_checks()
    run.close()
    return run


def run_io_bypass():
    plan = table(("bypass", 6, range(4)))
    plan = filled(plan, ["memory", "memory", "checksum"], 5, lambda k: k % 16)
    disabled = (1 << 4) | (1 << 6)
    config = (ENABLES & ~disabled) << 16 | AU4_MASK
    run = Run("io_bypass", ["bypass.S", "checksum.S", "memory.S"], plan, config=config)

    # NDF with a value past 782 on an AU-3 and an AU-4, to be ignored
    run.rx_actions.update({(9, 4): ("ndf_invalid", 1000), (0, 4): ("ndf_invalid", 900)})
    run.setup()
    script = run.script

    # host reads and writes of both memories while events run
    words = run.program.words
    for offset in range(0, len(words), 6):
        script.read(host.IMEM + offset, words[offset])
    for offset in range(8):
        script.write(host.IMEM + 1000 + offset, 0x00000013 + (offset << 20))
    for offset in range(8):
        script.read(host.IMEM + 1000 + offset, 0x00000013 + (offset << 20))
    for offset in range(HOST_WORDS):
        script.write(host.DMEM + 0x800 // 4 + offset, 0xA5000000 + offset * 0x10101)
    for offset in range(0, HOST_WORDS, 3):
        script.read(host.DMEM + 0x800 // 4 + offset, 0xA5000000 + offset * 0x10101)
    for offset in range(0, 16, 4):
        script.read(host.DMEM + CHECK_TABLE // 4 + offset, check_table()[offset])
    checks = [(address, 0xFFFFFFFF, 0) for address in range(0x200, 0x280, 4) if address % 32 < 24]
    checksum_entries = [entry for entry, (label, _, _) in sorted(plan.items()) if label == "checksum"]
    checks += [(CHECK_BASE + 4 * entry, 0xFFFFFFFF, 0) for entry in checksum_entries[2::8]]
    checks += [(MEMORY_ERRORS, 0xFFFFFFFF, 0)]
    run.final_checks(checks)
    run.close()
    return run


def run_tx_phase():
    """The first frame pulse moves the overhead event across a transmit flip.

    Before the first pulse the flywheel releases the event 2,000 cycles
    ahead of a flip. The pulse cuts that flywheel frame 2,000 cycles before
    the release, so the event comes 2,000 cycles after the flip and one
    flip interval has no release, which the copy engine must cover.
    """
    plan = {OVERHEAD_LATE: ("overhead", 4, 0)}
    run = Run("tx_phase", ["overhead.S"], plan, add_ppm=20)
    script = run.script
    release = OVERHEAD_LATE * system.SLOT_CYCLES * host.CORE_NS
    margin = 2000 * host.CORE_NS
    period = system.FLYWHEEL_CYCLES * host.CORE_NS

    # the add frame starts so that a flywheel release falls ahead of a flip
    script.read(host.ID, ID_VALUE)
    run.write_config()
    script.poll(host.STATUS, STATUS_ACKS, STATUS_ACKS, host.READ_CYCLES)
    flip_entry = run.add_entry_of(4, 8, sdh.TOH_BYTES - 1) + transmit.FLIP_DELAY
    flip = script.now + (flip_entry + 1) * script.add_period
    flywheel = host.RESET_RELEASE + math.floor((flip - host.RESET_RELEASE) / period) * period
    wait = (flywheel + release + margin - flip) % period
    script.wait(int(round(wait / host.CORE_NS)))
    script.start()
    run.load()

    # the first pulse cuts the flywheel frame ahead of its release
    pulse = script.add_time(flip_entry) - 2 * margin
    first = capture_time(run, 4)
    run.rx_offset = int(round(((pulse - first) % (sdh.FRAME_BYTES * script.add_period)) / script.rx_period))
    script.wait_add(run.add_entry_of(6, 6))
    run.final_checks()
    run.close()
    return run


def run_j1_trace():
    plan = table(FRAME_ENTRY, CHANNEL_ENTRY, TRACE_ENTRY)
    run = Run("j1_trace", ["frame.S", "trace.S", "channel.S"], plan)
    trace_entries = [entry for entry, (label, _, _) in plan.items() if label in ("frame", "trace")]

    # receive: 521 up, 522 down, AU-4 both ways, NDF, AIS
    run.rx_actions.update({(10, 5): "inc", (11, 5): "dec", (0, 5): "inc", (6, 6): "dec",
                           (3, 5): ("ndf", 200), (4, 6): ("ndf", 450)})
    run.rx_actions.update({(4, frame): "ais" for frame in range(3, 6)})

    # add bus: justification both ways on AU-3 and AU-4, decided by the
    # group's first byte on AU-4, and two right after a J1 move
    run.add_actions.update({(0, 3): "inc", (6, 3): "dec", (3, 4): "inc", (10, 4): "dec",
                            (0, 5): "dec_first", (6, 6): "inc_first", (9, 5): ("ndf", 100),
                            (4, 4): ("jump", 300), (4, 5): "inc", (11, 5): ("jump", 600), (11, 6): "dec"})

    # the trace runs while the channel routine loads
    run.setup(load=False)
    run.load(["frame.S", "trace.S"], trace_entries)
    run.load(["channel.S"], [entry for entry in plan if entry not in trace_entries])
    checks = [(0x80 + 8 * channel, 0xFFFFFF00, 0) for channel in range(12)]
    checks += [(0x84 + 8 * channel, 0x000000FF, 0) for channel in (10, 11)]
    run.script.wait_rx(run.rx_entry_of(7, 0, 400))
    run.final_checks(checks, channels=(0, 3, 4, 6, 10, 11))
    run.close()
    return run


# Four frames with bad A1/A2 bytes take the receiver out of frame, and the
# rest keep it there until LOF, 24 counter frames later. The pattern of
# frame 29 is not repeated in frame 30, so the search starts again. Channel
# 5 then loses its pointer to eight invalid ones and later goes to AIS.
BAD_FRAMES    = list(range(2, 29)) + [30]
LOP_CHANNEL   = 5
LOP_FRAMES    = range(38, 46)
AIS_FRAMES    = range(50, 53)
TRACE_RING    = 0x100
TRACED        = (0, 3, 4, 6, 9, 10, 11)


def run_frame_loss():
    """OOF and LOF from bad framing bytes, a J1 trace of 16 bytes after the
    line is back, LOP and AIS of one channel, and LOF cleared 24 frames
    after frame.

    The receiver is in frame from frame 1, out of frame from the fourth bad
    pattern in frame 5, in LOF from frame 29, back in frame in frame 32 and
    out of LOF from frame 56. The receive clock runs 20 ppm fast, so the
    first pulse after the flywheel frames comes 11 cycles ahead of a
    flywheel frame start.
    """
    plan = table(FRAME_ENTRY, CHANNEL_ENTRY, TRACE_ENTRY)
    run = Run("frame_loss", ["frame.S", "trace.S", "channel.S"], plan, rx_ppm=-20, add=False)
    run.bad_framing.update(BAD_FRAMES)
    run.rx_actions.update({(LOP_CHANNEL, frame): "invalid" for frame in LOP_FRAMES})
    run.rx_actions.update({(LOP_CHANNEL, frame): "ais" for frame in AIS_FRAMES})
    run.rx_actions.update({(10, 42): "inc", (11, 42): "dec"})
    run.setup()
    script = run.script
    script.write(host.ALARM_MASK, ALARM_LOF)

    def status(frame, row, channels=()):
        script.wait_rx(run.rx_entry_of(frame, row))
        script.read(host.STATUS, 0, 0, ("status", channels))

    # OOF at the fourth bad pattern, LOF 24 frames later
    status(4, 5)
    status(6, 5)
    status(28, 5)
    script.pins(0, 0, ("alarm_rx", ()))
    script.pins(host.PIN_IRQ_N, host.PIN_IRQ_N)
    status(29, 5)
    script.pins(0, 0, ("alarm_rx", ()))
    script.pins(0, host.PIN_IRQ_N)

    # the alarm is an edge, so it stays clear while LOF lasts
    script.read(host.ALARM, ALARM_LOF, ALARM_LOF)
    script.write(host.ALARM, ALARM_LOF)
    script.read(host.ALARM, 0, ALARM_LOF)
    script.pins(host.PIN_IRQ_N, host.PIN_IRQ_N)
    status(31, 5)
    status(32, 5)

    # LOP at the eighth invalid pointer, NORM at the third equal one, then
    # AIS at the third AIS indication
    for frame, row in ((45, 1), (45, 6), (48, 1), (48, 6), (52, 1), (52, 6), (55, 6)):
        status(frame, row, [LOP_CHANNEL])

    # LOF clears after 24 frames in frame
    status(55, 5)
    status(56, 5)
    script.pins(0, 0, ("alarm_rx", ()))

    # the trace rings are read with the scheduler stopped
    run.control(0)
    checks = [(TRACE_RING + 16 * channel + 4 * word, 0xFFFFFFFF, 0) for channel in TRACED for word in range(4)]
    checks += [(0x80 + 8 * channel, 0xFFFFFFFF, 0) for channel in TRACED + (LOP_CHANNEL,)]
    checks += [(0x84 + 8 * channel, 0xFFFFFFFF, 0) for channel in TRACED + (LOP_CHANNEL,)]
    run.final_checks(checks, channels=TRACED + (LOP_CHANNEL,))
    run.close()
    run.verify = full_traces
    return run


def run_lop_start():
    """Enabled channels show LOP before their pointers are ever seen.

    No frame is found on the idle line, so no pointer is evaluated, and
    a channel that is disabled again leaves LOP at once.
    """
    run = Run("lop_start", traffic=False)
    script = run.script
    run.setup()
    every = list(range(sdh.CHANNELS))
    run.write_config()
    script.poll(host.STATUS, STATUS_RX_ACK, STATUS_RX_ACK, host.READ_CYCLES)
    script.read(host.STATUS, 0, 0, ("status", every))
    script.write(host.LINE_CONFIG, LINE_CONFIG & ~(1 << (16 + LOP_CHANNEL)))
    script.poll(host.STATUS, STATUS_RX_ACK, STATUS_RX_ACK, host.READ_CYCLES)
    script.read(host.STATUS, 0, 0, ("status", every))
    run.close()
    return run


def full_traces(run):
    """Every traced channel's ring holds 16 different J1 bytes at the end."""
    dmem = run.core.snapshots[-1].dmem
    for channel in TRACED:
        ring = set()
        for word in range(4):
            value = dmem[(TRACE_RING + 16 * channel) // 4 + word]
            ring |= {value >> 8 * lane & 0xFF for lane in range(4)}
        if ring != {source.trace_byte(channel, number) for number in range(16)}:
            raise ValueError("%s: trace ring of channel %d holds %s" % (run.name, channel, sorted(ring)))


# BIST run: the add bus carries its first C1 marker in this frame, the
# overhead event's slot, and the add frame in which BIST starts
BIST_UNFRAMED  = 2
BIST_SLOT      = 82
BIST_FRAME     = 5


def run_bist():
    """Stores before the first flip after the pad reset and after BIST.

    The line starts with add frame 2, and the scheduler stops after one
    overhead event before the first flip. BIST over SPI then clears every
    macro while the line runs, the routine is loaded again, and once more one
    event runs before the first flip after the line is back.
    """
    run = Run("bist", ["overhead.S"], {BIST_SLOT: ("overhead", 4, 0)})
    run.unframed = BIST_UNFRAMED
    run.setup()
    script = run.script
    script.wait_add(run.add_entry_of(BIST_UNFRAMED, 5, 500))
    run.scheduler_stops.append(run.control(0).end)

    script.wait_add(run.add_entry_of(BIST_FRAME, 0, 100))
    begin = run.control(host.BIST_START).end
    run.bist = begin
    script.poll(host.BIST_STATUS, 0x1, 0x1, BIST_CYCLES[1])
    script.read(host.BIST_STATUS, 0x1, 0xFF03)
    script.read(host.STATUS, 0x20, 0x60)
    script.pins(host.PIN_BIST_DONE, host.PIN_BIST_DONE | host.PIN_BIST_FAIL | host.PIN_ALARM_CORE)

    # BIST leaves IMEM at zero
    run.load()
    run.control(host.SCHED_ENABLE)
    script.wait_add(run.add_entry_of(BIST_FRAME + 1, 6, 450))
    run.scheduler_stops.append(run.control(0).end)
    script.wait_add(run.add_entry_of(BIST_FRAME + 3, 8, sdh.TOH_BYTES))
    run.final_checks()
    run.close()
    run.verify = stores_before_first_flips
    return run


def stores_before_first_flips(run):
    """One event stores after the pad reset and one after BIST, each before
    the first flip of its line start."""
    starts = [host.RESET_RELEASE, bist_window(run)[2]]
    for after, stop in zip(starts, run.scheduler_stops):
        stores_before_flip(run, after, stop)
    line_start = run.tx_starts[-1].frame
    if [flip.frame for flip in run.flips if flip.time > run.bist][:1] != [line_start]:
        raise ValueError("%s: the line is not back in frame %d" % (run.name, line_start))


def run_bist_running():
    """BIST over SPI mid-traffic, as in bist, but with the scheduler running
    from the pad reset up to BIST and again from the reload after it."""
    run = Run("bist_running", ["overhead.S"], {BIST_SLOT: ("overhead", 4, 0)})
    run.unframed = BIST_UNFRAMED
    run.setup()
    script = run.script
    script.wait_add(run.add_entry_of(BIST_FRAME, 0, 100))
    begin = run.control(host.BIST_START).end
    run.bist = begin
    script.poll(host.BIST_STATUS, 0x1, 0x1, BIST_CYCLES[1])
    script.read(host.BIST_STATUS, 0x1, 0xFF03)
    script.pins(host.PIN_BIST_DONE, host.PIN_BIST_DONE | host.PIN_BIST_FAIL | host.PIN_ALARM_CORE)

    # BIST leaves IMEM at zero
    run.load()
    run.control(host.SCHED_ENABLE)
    script.wait_add(run.add_entry_of(BIST_FRAME + 3, 8, sdh.TOH_BYTES))
    run.final_checks()
    run.close()
    run.verify = running_across_pad_reset_and_bist
    return run


def running_across_pad_reset_and_bist(run):
    """Events store before each of the first two flips after the pad reset
    and after BIST."""
    for after in (host.RESET_RELEASE, bist_window(run)[2]):
        stores_between_flips(run, after, after)


# Receive frame and row of the core reset in rx_half_core_reset, with the
# receive line delayed so that the frame pulses fall clear of the transmit
# flips. J0 of the frame before it carries a line error.
RX_HALF_RESET  = (3, 2)
RX_HALF_OFFSET = CORE_RX_OFFSET


def run_rx_half_core_reset():
    """A core reset with the receive toggle at 1 and the overhead routine in
    entry 0, so the event released as the core leaves reset copies the last
    complete frame's J0, which differs from that of the frame being
    captured."""
    frame, row = RX_HALF_RESET
    run = Run("rx_half_core_reset", ["overhead.S"], {0: ("overhead", 4, 0)})
    run.rx_offset = RX_HALF_OFFSET
    run.line_errors += [(frame - 1, sdh.toh_position(*J0_BYTE), 0x5A)]
    run.setup()
    script = run.script
    script.wait_rx(run.rx_entry_of(frame, row))
    begin = run.control(host.SCHED_ENABLE | host.CORE_RESET).end
    script.wait(64)
    end = run.control(host.SCHED_ENABLE).end
    run.core_resets.append((begin, end))
    script.wait_add(run.add_entry_of(frame + 3, 8, sdh.TOH_BYTES))
    run.final_checks()
    run.close()
    run.verify = lambda run: first_event_after_core_reset(run, *run.core_resets[0])
    return run


def first_event_after_core_reset(run, begin, end):
    """The receive toggle stands at 1 at the core reset, the event released
    with it stores before the next flip and no other event does, and the
    frame after that flip sends J0 of the last complete frame."""
    receive_toggle_at_one(run, begin)
    flip = next(flip for flip in run.flips if flip.time > end)
    released = [event.time for event in run.core.releases
                if end <= event.time < flip.latest and event.variants]
    if len(released) != 1 or released[0] > end + system.MARGIN or released[0] > flip.earliest:
        raise ValueError("%s: one event must store between the core reset and the flip at %.0f ns"
                         % (run.name, flip.time))
    frame = flip.frame + 1
    sent = run.tx_frames[frame][sdh.toh_position(*J0_BYTE)]
    if not isinstance(sent, int):
        raise ValueError("%s: J0 of add frame %d is not compared" % (run.name, frame))


# Add frame after whose flip the last event stores, and the core reset
# that spans the next flip. The reset also spans the receive capture that
# follows that flip, so it lasts about 41 us, within the 4 to 56 us of a
# reset given in two host writes.
TX_FLIP_FRAME = 4
TX_FLIP_RESET = 4500


def end_core_reset(run, begin, last_frame):
    """The CONTROL write that ends a core reset with the scheduler left
    stopped, and the final checks after row 9 of add frame last_frame."""
    end = run.control(0).end
    run.core_resets.append((begin, end))
    run.script.wait_add(run.add_entry_of(last_frame, 8, sdh.TOH_BYTES))
    run.final_checks()
    run.close()


def run_tx_flip_core_reset_copied():
    """A core reset spanning a transmit flip with the scheduler stopped.

    One overhead event stores after the flip before the reset, and the
    scheduler stays stopped up to the second flip after the reset. The
    level changes inside the reset, so the copy starts as the core leaves
    it, and the add frames after the next two flips send that store.
    """
    run = Run("tx_flip_core_reset_copied", ["overhead.S"], {OVERHEAD_LATE: ("overhead", 4, 0)})
    run.setup()
    script = run.script
    frame = TX_FLIP_FRAME
    script.wait_add(run.add_entry_of(frame + 1, 4))
    run.scheduler_stops.append(run.control(0).end)
    script.wait_add(run.add_entry_of(frame + 1, 7))
    begin = run.control(host.CORE_RESET).end
    script.wait(TX_FLIP_RESET)
    end_core_reset(run, begin, frame + 3)
    run.verify = flip_inside_core_reset
    return run


def flip_inside_core_reset(run):
    """Exactly one flip falls inside the core reset, an event stores between
    the flip before it and the scheduler stop, and the add frames after the
    flip inside and the next one are compared."""
    begin, end = run.core_resets[0]
    inside = [flip for flip in run.flips if begin < flip.time < end]
    if len(inside) != 1:
        raise ValueError("%s: %d flips inside the core reset" % (run.name, len(inside)))
    before = [flip for flip in run.flips if flip.time < run.scheduler_stops[0]]
    frames = stores_before_flip(run, before[-1].time, run.scheduler_stops[0])
    if frames[0] != inside[0].frame + 1:
        raise ValueError("%s: the first flip after the scheduler stop is not in the core reset" % run.name)


# Runs whose core reset cuts a transmit copy short. Every slot runs slot.S,
# and no receive line is sent, so the flywheel alone starts the frames and
# the slots are placed to a few cycles. The model puts the flip of
# COPY_CUT_FRAME at COPY_CUT_FLIP cycles into a slot, and the end of the
# CONTROL write that resets the core and stops the scheduler at
# COPY_CUT_RESET cycles into the next slot. The bench sees them about 75
# and 30 cycles into those slots, after the store of the second event and
# with the copy at about word 11.
COPY_CUT_FRAME = 4
COPY_CUT_FLIP  = 80
COPY_CUT_RESET = 45

# row 9 bytes of slot.S: the entry index in column 9, and the frame count
# in columns 6 to 8 (column 5 is a sequence byte)
INDEX_BYTE     = (8, 8)
COUNT_BYTES    = ((8, 5), (8, 6), (8, 7))

# slot of the flip, and core cycles between the two CONTROL writes
STORE_CASE     = (38, 64)
FLIP_CASE      = (93, 17000)


def place_flips(run, frame, slot, offset):
    """Lines started so that the flip of an add frame reaches the core
    offset cycles into a slot. Returns the time of that flip and the start
    of the flywheel frame in which it falls."""
    script = run.script
    cycle = host.CORE_NS
    flip_entry = run.add_entry_of(frame, 8, sdh.TOH_BYTES - 1) + transmit.FLIP_DELAY
    lead = (flip_entry + 1) * script.add_period + cycle
    run.setup(phase=(slot * system.SLOT_CYCLES + offset) * cycle - lead)

    period = system.FRAME_CYCLES * cycle
    flip = script.add_time(flip_entry)
    return flip, host.RESET_RELEASE + math.floor((flip - host.RESET_RELEASE) / period) * period


def copy_cut(name, plan, slot, span, last_frame):
    """A flip late in one slot, and a core reset early in the next slot
    that cuts the copy of that flip.

    The reset lasts span core cycles, the scheduler stays stopped after it,
    and the run ends after row 9 of add frame last_frame.
    """
    run = Run(name, ["slot.S"], plan, receive=False)
    script = run.script
    cycle = host.CORE_NS
    _, frame = place_flips(run, COPY_CUT_FRAME, slot, COPY_CUT_FLIP)
    reset = frame + ((slot + 1) * system.SLOT_CYCLES + COPY_CUT_RESET) * cycle
    wait_until(script, reset - (host.WRITE_CYCLES + host.WORD_CYCLES) * cycle)
    begin = run.control(host.CORE_RESET).end
    script.wait(span)
    end_core_reset(run, begin, last_frame)
    return run


def run_tx_copy_cut_store():
    """The core reset ends before the next flip, and the add frame after
    that flip must carry the index that the slot after the cut flip
    stored."""
    slot, span = STORE_CASE
    plan = {entry: ("slot_index", 0, 0) for entry in range(system.TABLE_ENTRIES)}
    run = copy_cut("tx_copy_cut_store", plan, slot, span, COPY_CUT_FRAME + 2)
    run.verify = lambda run: copy_cut_sent(run, slot, 0, {INDEX_BYTE: slot + 1})
    return run


def run_tx_copy_cut_flip():
    """The core reset spans the next flip and ends about 20 us after it.

    The slot after the cut flip stores its index alone, and every other
    slot also stores the frame count. The add frame after the first flip
    after the reset must carry that index, and the frame count that the
    finished half of the cut flip held.
    """
    slot, span = FLIP_CASE
    plan = {entry: ("slot_count", 0, 0) for entry in range(system.TABLE_ENTRIES)}
    plan[slot + 1] = ("slot_index", 0, 0)
    run = copy_cut("tx_copy_cut_flip", plan, slot, span, COPY_CUT_FRAME + 3)

    def verify(run):
        flip = next(flip for flip in run.flips if flip.frame == COPY_CUT_FRAME)
        _, count = max((release.time, release.frame_count) for release in run.core.releases
                       if release.entry == slot and release.time < flip.time)
        expected = {key: count & 0xFF for key in COUNT_BYTES}
        expected[INDEX_BYTE] = slot + 1
        copy_cut_sent(run, slot, 1, expected)

    run.verify = verify
    return run


def first_tx_store(release):
    """Time of the first transmit half store of an event, None without one."""
    cycles = [cycle for cycle, address in release.result.stores
              if rv32i.OHB_TX_BASE <= address < rv32i.OHB_TX_BASE + rv32i.OHB_BYTES]
    return release.time + cycles[0] * host.CORE_NS if cycles else None


def check_sent(run, frame, expected):
    """Each expected byte of an add frame, compared exactly."""
    for (row, column), value in expected.items():
        sent = run.tx_frames[frame][sdh.toh_position(row, column)]
        if sent != value:
            raise ValueError("%s: add frame %d sends %s in row %d column %d, not %d"
                             % (run.name, frame, sent, row, column, value))


def copy_cut_sent(run, slot, inside, expected):
    """The event of a slot stores before the flip, the event of the next
    slot stores after it and before the core reset, and the reset begins
    before the copy can have ended. A number of flips fall inside the
    reset, and the add frame after the first flip after it sends the
    expected bytes, each compared exactly."""
    begin, end = run.core_resets[0]
    flip = next(flip for flip in run.flips if flip.frame == COPY_CUT_FRAME)
    before, after = [next(release for release in run.core.releases
                          if release.entry == entry and abs(release.time - flip.time) < system.MARGIN)
                     for entry in (slot, slot + 1)]
    if first_tx_store(before) is None or first_tx_store(before) >= flip.time:
        raise ValueError("%s: entry %d does not store before the flip" % (run.name, slot))
    if after.time <= flip.time or first_tx_store(after) is None or first_tx_store(after) >= begin:
        raise ValueError("%s: entry %d does not store between the flip and the reset" % (run.name, slot + 1))
    copied = before.time + (before.result.cycles + system.COPY_WORDS * system.COPY_WORD_CYCLES) * host.CORE_NS
    if not flip.time < begin < copied:
        raise ValueError("%s: the core reset does not cut the copy" % run.name)
    if len([each for each in run.flips if begin < each.time < end]) != inside:
        raise ValueError("%s: not %d flips inside the core reset" % (run.name, inside))

    following = next(each for each in run.flips if each.time > end)
    check_sent(run, following.frame + 1, expected)


# Run whose core reset ends as the transmit level changes for a flip. Every
# slot runs slot_count, and no receive line is sent, so the slots and the
# flips are placed to a few cycles. The flips reach the core RESET_END_FLIP
# cycles into slot RESET_END_SLOT. The CONTROL write that resets the core
# and stops the scheduler ends RESET_END_BEGIN cycles into the frame before
# the flip of RESET_END_FRAME, after the last slot. The write that ends the
# reset is placed from row 8 of that add frame, RESET_END_LAG cycles after
# the flip as the model places it. The bench then releases core_rst_n one
# core cycle before the level register changes, so ohb_tx_copy sees the
# move of the write half at the second edge after the release, the middle
# of the three edges at which release 2.3 makes no copy.
RESET_END_FRAME = 5
RESET_END_SLOT  = 28
RESET_END_FLIP  = 60
RESET_END_BEGIN = 14600
RESET_END_LAG   = 8


def run_tx_flip_core_reset_end():
    """A core reset that ends as the transmit level changes for a flip.

    The reset lasts about 31 us, and the scheduler stays stopped after it.
    The add frames after the next two flips must carry the index and the
    frame count that entry 123 stored before the reset.
    """
    plan = {entry: ("slot_count", 0, 0) for entry in range(system.TABLE_ENTRIES)}
    run = Run("tx_flip_core_reset_end", ["slot.S"], plan, receive=False)
    script = run.script
    cycle = host.CORE_NS
    flip, frame = place_flips(run, RESET_END_FRAME, RESET_END_SLOT, RESET_END_FLIP)
    write = (host.WRITE_CYCLES + host.WORD_CYCLES) * cycle
    wait_until(script, frame - (system.FRAME_CYCLES - RESET_END_BEGIN) * cycle - write)
    begin = run.control(host.CORE_RESET).end

    # placed from the add line, which also places the flip
    script.wait_add(run.add_entry_of(RESET_END_FRAME, 7, sdh.TOH_BYTES))
    script.wait(round((flip + RESET_END_LAG * cycle - write - script.now) / cycle))
    end_core_reset(run, begin, RESET_END_FRAME + 3)
    run.verify = reset_end_sent
    return run


def reset_end_sent(run):
    """The copy of the flip before the core reset has ended and entry 123
    has stored when the reset begins, the reset ends RESET_END_LAG cycles
    after the flip of RESET_END_FRAME, no other flip falls next to or
    inside the reset, and no event runs from the reset on. The add frames
    after the next two flips send entry 123's index and frame count, each
    byte compared exactly."""
    cycle = host.CORE_NS
    begin, end = run.core_resets[0]
    flip = next(flip for flip in run.flips if flip.frame == RESET_END_FRAME)
    before = next(flip for flip in run.flips if flip.frame == RESET_END_FRAME - 1)
    if system.copy_end(run.core, before) >= begin:
        raise ValueError("%s: the copy of add frame %d may still run at the core reset" % (run.name, before.frame))
    if abs((end - flip.time) / cycle - RESET_END_LAG) > 1:
        raise ValueError("%s: the core reset ends %.1f cycles after the flip of add frame %d, not %d"
                         % (run.name, (end - flip.time) / cycle, flip.frame, RESET_END_LAG))
    if [each for each in run.flips if each is not flip and begin - system.MARGIN < each.time < end + system.MARGIN]:
        raise ValueError("%s: another flip falls next to or inside the core reset" % run.name)

    last = max((release for release in run.core.releases if release.time < begin), key=lambda each: each.time)
    if last.entry != system.TABLE_ENTRIES - 1 or last.result.ended != "ecall":
        raise ValueError("%s: entry %d runs last before the core reset" % (run.name, last.entry))
    if any(release.time >= begin for release in run.core.releases):
        raise ValueError("%s: an event runs after the core reset" % run.name)

    expected = {key: last.frame_count & 0xFF for key in COUNT_BYTES}
    expected[INDEX_BYTE] = last.entry
    check_sent(run, flip.frame + 2, expected)
    check_sent(run, flip.frame + 3, expected)


# ----------------------------------------------------------------------------
# Respin runs
# ----------------------------------------------------------------------------

# Frame whose rows 4 to 8 take the two writes that disable and enable every
# channel, and the frame from whose pointer row STM-1 #1 carries three AU-3
# and STM-1 #2 one AU-4
RELOAD_FRAME    = 3
SWITCH_FRAME    = 7
SWITCH_MASK     = 0b0110
SWITCH_POINTERS = {**POINTERS, 0: 500, 1: 150, 2: 650, 3: 200}


def run_pointer_reload():
    """Pointer states start again at a configuration that changes a channel.

    Every channel is disabled and enabled again inside one frame, so each
    is in LOP from the second arrival and marks nothing until three equal
    pointers. Later STM-1 #1 changes from one AU-4 to three AU-3 and STM-1
    #2 the other way, with every enable kept, and the four channels of the
    new structure start again in the same way.
    """
    run = Run("pointer_reload", add=False)
    run.rx_switch = (SWITCH_FRAME, SWITCH_MASK, SWITCH_POINTERS)
    run.setup()
    script = run.script
    every = list(range(sdh.CHANNELS))

    def status(frame, row):
        script.wait_rx(run.rx_entry_of(frame, row))
        script.read(host.STATUS, 0, 0, ("status", every))

    script.wait_rx(run.rx_entry_of(RELOAD_FRAME, 4))
    script.write(host.LINE_CONFIG, AU4_MASK)
    script.wait_rx(run.rx_entry_of(RELOAD_FRAME, 6))
    run.write_config()
    status(RELOAD_FRAME + 1, 6)
    status(RELOAD_FRAME + 3, 6)

    script.wait_rx(run.rx_entry_of(SWITCH_FRAME - 1, 7))
    script.write(host.LINE_CONFIG, ENABLES << 16 | SWITCH_MASK)
    status(SWITCH_FRAME + 1, 6)
    status(SWITCH_FRAME + 2, 6)
    run.close()
    return run


# First frame of the pointer runs of lop_count. The channels of each case
# are one AU-4 and one AU-3.
LOP_RUN_FRAME   = 4
NEW_VALUE_CASE  = (0, 3)
NDF_INSIDE_CASE = (6, 4)
ERRORED_CASE    = (9, 5)
NDF_RUN_CASE    = (10,)
NDF_MOVE        = 100


def new_values(pointer, count):
    """In-range values other than the pointer, none of them an increment or
    a decrement of it and no two in a row equal."""
    masks = [i | d for i in (0, 0x200, 0x280, 0x0A0) for d in (0, 0x001, 0x005, 0x014) if i | d]
    values = [pointer ^ mask for mask in masks if pointer ^ mask < sdh.POINTER_RANGE]
    if len(values) < 2:
        raise ValueError("no new values near pointer %d" % pointer)
    return [values[k % len(values)] for k in range(count)]


def run_lop_count():
    """Invalid pointers and NDFs counted apart, new values counted as invalid.

    Eight new values with NDF normal give LOP, and so does a run of eight
    invalid pointers in which one errored pointer reads as a new value. An
    NDF inside a run of invalid pointers ends it, so those channels stay in
    NORM, and eight NDFs in a row still give LOP. Every channel is back in
    NORM three frames after its run.
    """
    run = Run("lop_count", add=False)
    frames = range(LOP_RUN_FRAME, LOP_RUN_FRAME + 8)
    for channel in NEW_VALUE_CASE:
        for frame, value in zip(frames, new_values(POINTERS[channel], 8)):
            run.rx_actions[(channel, frame)] = ("pointer", value)
    for channel in NDF_INSIDE_CASE:
        moved = (POINTERS[channel] + NDF_MOVE) % sdh.POINTER_RANGE
        for k, frame in enumerate(frames):
            run.rx_actions[(channel, frame)] = ("ndf", moved) if k == 5 else "invalid"
    for channel in ERRORED_CASE:
        errored = new_values(POINTERS[channel], 1)[0]
        for k, frame in enumerate(frames):
            run.rx_actions[(channel, frame)] = ("pointer", errored) if k == 4 else "invalid"
    for channel in NDF_RUN_CASE:
        for frame in frames:
            run.rx_actions[(channel, frame)] = ("ndf", POINTERS[channel])
    run.setup()
    script = run.script
    every = list(range(sdh.CHANNELS))
    for frame, row in ((frames[-1], 6), (frames[-1] + 3, 6)):
        script.wait_rx(run.rx_entry_of(frame, row))
        script.read(host.STATUS, 0, 0, ("status", every))
    run.close()
    return run


# Frame of the decrements that carry overhead in H3
H3_FRAME        = 4
H3_SLOT         = OVERHEAD_LATE
H3_ENTRY        = {H3_SLOT: ("copy_poh", 3, 0)}

# Pointers that put B3 (696), J1 (0) and H4 (348) into H3 by a decrement
B3_POINTER      = 8 * receive.VC3_COLUMNS
H4_POINTER      = 4 * receive.VC3_COLUMNS


def h3_overhead(name, config, receive_channels, transmit_channels):
    """Decrements on the receive and the add side that carry path overhead
    in H3, with the receive path overhead of channels 0 to 2 copied into
    rows 6 to 8 of the transmit half by one event a frame."""
    run = Run(name, ["path_overhead.S"], H3_ENTRY, config=config)
    for channel, pointer in receive_channels.items():
        run.rx_pointers[channel] = pointer
        run.rx_actions[(channel, H3_FRAME)] = "dec"
    for channel in transmit_channels:
        run.add_pointers[channel] = B3_POINTER
        run.add_actions[(channel, H3_FRAME - 1)] = "dec"
    run.setup()
    run.script.wait_add(run.add_entry_of(H3_FRAME + 3, 8, sdh.TOH_BYTES))
    run.final_checks()
    run.close()
    run.verify = overhead_in_h3
    return run


def overhead_in_h3(run):
    """The receive overhead that came in H3 reaches a compared transmit byte."""
    captured = [frame for frame in run.receiver.frames if frame["entry"] > run.rx_entry_of(H3_FRAME, 4)][0]
    for channel, pointer in ((c, p) for c, p in run.rx_pointers.items() if (c, H3_FRAME) in run.rx_actions):
        row = (sdh.POINTER_RANGE - pointer) % sdh.POINTER_RANGE // receive.VC3_COLUMNS
        word, lane = 32 + 3 * channel + row // 4, row % 4
        if captured["unknown"].get(word, 0) >> 8 * lane & 0xFF:
            raise ValueError("%s: POH row %d of channel %d is not captured" % (run.name, row, channel))
        value = captured["words"][word] >> 8 * lane & 0xFF
        place = (5 + channel, 4 * (row // 4) + lane)
        sent = [frame[sdh.toh_position(*place)] for frame in run.tx_frames]
        if value not in sent:
            raise ValueError("%s: POH byte %02x of channel %d is never sent" % (run.name, value, channel))


# Receive frame and row after which the core reset of slot_start_cut starts,
# and the core cycles from there to its first write. They place the first
# frame pulse after the reset one cycle after the release of entry 1.
CUT_FRAME       = 3
CUT_ROW         = 8
CUT_DELAY       = 676
CUT_RESET       = 64
CUT_ENTRIES     = {entry: ("copy_poh", 3, entry) for entry in range(3)}


def run_slot_start_cut():
    """A frame pulse that cuts entry 1 one cycle after its release.

    The core reset is released so that its flywheel frame meets the first
    frame pulse after it one cycle after entry 1 starts, which stops that
    event and starts entry 0 in the next cycle. The first instruction of
    entry 0 must be judged from that start. The bench places the pulse to
    the cycle, while the model places it only to the margin, so the reads
    are resolved over every place.
    """
    run = Run("slot_start_cut", ["path_overhead.S"], CUT_ENTRIES, add=False)
    run.near_resets = True
    run.setup()
    script = run.script
    script.wait_rx(run.rx_entry_of(CUT_FRAME, CUT_ROW))
    if CUT_DELAY:
        script.wait(CUT_DELAY)
    begin = run.control(host.SCHED_ENABLE | host.CORE_RESET).end
    script.wait(CUT_RESET)
    end = run.control(host.SCHED_ENABLE).end
    run.core_resets.append((begin, end))
    script.wait_rx(run.rx_entry_of(CUT_FRAME + 2, 2))
    run.final_checks()
    run.close()
    return run


# fault entry points and their slots, far enough apart for a read between
FAULT_ENTRIES  = (("fault_break", 2), ("fault_illegal", 14), ("fault_misaligned", 26),
                  ("fault_window", 38), ("fault_page", 50), ("fault_target", 62))
FAULT_CONTEXT  = 7
FAULT_MARGIN   = 1500.0
FAULT_READ     = 300
OUTSIDE_PAGES  = (0x0400, 0x1400, 0x2100, 0x3100)
SHORT_STOP     = 3
LONG_STOP      = 1500
RESTART        = 200

# the hold event and the core cycle after its release at which a core
# reset stops it, between its two marks
HOLD_SLOT      = 80
HOLD_CONTEXT   = 6
HOLD_RESET     = 45


def wait_until(script, time):
    cycles = int(math.ceil((time - script.now) / host.CORE_NS))
    if cycles < 0:
        raise ValueError("operation placed %.0f ns in the past" % -(time - script.now))
    if cycles:
        script.wait(cycles)


def stopped_configuration(run, stop, ack, other, clock, alarm):
    """LINE_CONFIG written while one line clock is stopped.

    The copy of the stopped side must not be acknowledged until its clock
    runs again.
    """
    script = run.script
    stop(LONG_STOP)
    stops = script.stops if stop == script.rx_stop else script.add_stops
    _, restart = stops[-1]
    script.wait(100)
    if stop == script.rx_stop:
        script.pins(host.PIN_ALARM_RX, host.PIN_ALARM_RX)
    run.write_config()
    script.read(host.STATUS, other, ack | other | clock)
    if script.now > restart - run.margin:
        raise ValueError("%s: the clock restarts before the status read ends" % run.name)
    wait_until(script, restart + RESTART * host.CORE_NS)
    script.read(host.STATUS, ack | other | clock, ack | other | clock)
    script.read(host.ALARM, alarm, ALARM_CLOCKS)
    script.write(host.ALARM, alarm)


def core_reset_add_stopped(run):
    """Core reset while add_clk is stopped.

    The reset clears the add end of the configuration handshake at once,
    so the copy sent after it is not acknowledged until the clock runs.
    The core reset of the hold event leaves that end with one transfer
    answered, so an end that kept its state would acknowledge at once.
    """
    script = run.script
    script.add_stop(LONG_STOP)
    _, restart = script.add_stops[-1]
    script.wait(100)
    run.control(host.CORE_RESET)
    script.wait(64)
    run.control(0)
    script.read(host.STATUS, STATUS_RX_ACK, STATUS_ACKS | STATUS_ADD_CLK)
    if script.now > restart - run.margin:
        raise ValueError("%s: add_clk restarts before the status read ends" % run.name)
    wait_until(script, restart + RESTART * host.CORE_NS)
    script.read(host.STATUS, STATUS_ACKS | STATUS_ADD_CLK, STATUS_ACKS | STATUS_ADD_CLK)
    script.read(host.ALARM, ALARM_ADD_CLOCK, ALARM_CLOCKS)
    script.write(host.ALARM, ALARM_ADD_CLOCK)


def run_faults():
    """Host pages, stopped line clocks and event aborts, without traffic.

    Only the flywheel starts frames, so the releases are known to a few
    cycles, and every abort is read back before the next one.
    """
    plan = {slot: (label, FAULT_CONTEXT, number) for number, (label, slot) in enumerate(FAULT_ENTRIES)}
    plan[HOLD_SLOT] = ("hold", HOLD_CONTEXT, 0)
    run = Run("faults", ["faults.S", "hold.S"], plan, traffic=False, margin=FAULT_MARGIN)
    script = run.script
    run.setup(load=False)
    run.write_config()
    script.read(host.STATUS, STATUS_ACKS, STATUS_ACKS)

    # words just outside each host page are not there
    for address in OUTSIDE_PAGES:
        script.write(address, 0x5A000000 | address)
    for address in OUTSIDE_PAGES:
        script.read(address, 0)

    # a stop of three periods is no loss of clock
    script.rx_stop(SHORT_STOP)
    script.add_stop(SHORT_STOP)
    script.wait(100)
    script.read(host.STATUS, STATUS_RX_CLK | STATUS_ADD_CLK, STATUS_RX_CLK | STATUS_ADD_CLK)
    script.read(host.ALARM, 0, ALARM_CLOCKS)

    stopped_configuration(run, script.rx_stop, STATUS_RX_ACK, STATUS_TX_ACK, STATUS_RX_CLK, ALARM_RX_CLOCK)
    stopped_configuration(run, script.add_stop, STATUS_TX_ACK, STATUS_RX_ACK, STATUS_ADD_CLK, ALARM_ADD_CLOCK)

    # every fault fires once a frame from the next frame on
    script.write(host.ALARM_MASK, ALARM_ABORT)
    run.load(["faults.S"], [slot for _, slot in FAULT_ENTRIES])
    period = system.FRAME_CYCLES * host.CORE_NS
    start = host.RESET_RELEASE + math.ceil((script.now - host.RESET_RELEASE) / period) * period
    for _, slot in FAULT_ENTRIES:
        wait_until(script, start + (slot * system.SLOT_CYCLES + FAULT_READ) * host.CORE_NS)
        script.read(host.ABORT_INFO, 0, 0, ("abort_info",))
    script.read(host.ALARM, 0, 0, ("alarm",))
    script.pins(0, 0, ("pins", ALARM_ABORT))

    # stopped scheduler, alarm cleared
    script.write(host.CONTROL, 0)
    script.write(host.ALARM, ALARM_ABORT)
    script.pins(0, 0, ("pins", ALARM_ABORT))
    script.read(host.ABORT_INFO, 0, 0, ("abort_info",))

    # A core reset that stops an event counts no overrun. The event is
    # released once, in the frame after the scheduler is enabled again.
    run.load(["hold.S"], [])
    for entry in sorted(plan):
        if entry != HOLD_SLOT:
            script.write(host.TABLE + entry, 0)
    run.write_table([HOLD_SLOT])
    enabled = run.control(host.SCHED_ENABLE).end
    frame = host.RESET_RELEASE + math.floor((enabled - host.RESET_RELEASE) / period) * period
    release = frame + HOLD_SLOT * system.SLOT_CYCLES * host.CORE_NS
    if release < enabled + run.margin:
        release += period
    wait_until(script, release + (HOLD_RESET - host.WRITE_CYCLES - host.WORD_CYCLES) * host.CORE_NS)
    run.control(host.CORE_RESET)
    script.wait(64)
    run.control(0)
    script.pins(0, 0, ("pins", ALARM_ABORT))
    script.wait(int(system.MARGIN / host.CORE_NS))
    run.final_checks([(FAULT_MISSED, 0xFFFFFFFF, 0), (HOLD_BEGIN, 0xFFFFFFFF, 0), (HOLD_END, 0xFFFFFFFF, 0)])
    core_reset_add_stopped(run)
    run.close()
    run.verify = held_event
    return run


def held_event(run):
    """The hold event of the faults run is stopped by the core reset
    between its two marks."""
    held = [release for release in run.core.releases if release.entry == HOLD_SLOT]
    dmem = run.core.snapshots[-1].dmem
    if len(held) != 1 or held[0].stop != "reset" or (dmem[HOLD_BEGIN // 4], dmem[HOLD_END // 4]) != (1, 0):
        raise ValueError("%s: the core reset does not stop the hold event between its marks" % run.name)


RUNS = {
    "workload":      run_workload,
    "standby":       run_standby,
    "reset_rx":      run_reset_rx,
    "reset_tx":      run_reset_tx,
    "reset_core":    run_reset_core,
    "rx_clock_stop": run_rx_clock_stop,
    "reframe":       run_reframe,
    "io_bypass":     run_io_bypass,
    "tx_phase":      run_tx_phase,
    "j1_trace":      run_j1_trace,
    "bist":          run_bist,
    "reset_core_running": run_reset_core_running,
    "bist_running":  run_bist_running,
    "rx_half_core_reset": run_rx_half_core_reset,
    "tx_flip_core_reset_copied": run_tx_flip_core_reset_copied,
    "tx_copy_cut_store": run_tx_copy_cut_store,
    "tx_copy_cut_flip": run_tx_copy_cut_flip,
    "tx_flip_core_reset_end": run_tx_flip_core_reset_end,
    "faults":        run_faults,
    "frame_loss":    run_frame_loss,
    "lop_start":     run_lop_start,
    "pointer_reload": run_pointer_reload,
    "slot_start_cut": run_slot_start_cut,
    "lop_count":     run_lop_count,
    "h3_overhead_au4": lambda: h3_overhead("h3_overhead_au4", LINE_CONFIG, {0: B3_POINTER}, (0, 3)),
    "h3_overhead_au3": lambda: h3_overhead("h3_overhead_au3", ENABLES << 16 | 0b0100,
                                           {0: B3_POINTER, 1: 0, 2: H4_POINTER}, (0, 6)),
}


def run_time(run):
    """Simulated time of a run: its script or its longer line stream."""
    script = run.script
    ends = [script.now]
    if run.rx_frames:
        ends.append(script.rx_time(len(run.rx_line) - 1))
    if run.add_frames:
        ends.append(script.add_time(run.add_length - 1))
    return max(ends)


def main(arguments):
    folder = CASES
    names = []
    for argument in arguments:
        if argument in RUNS:
            names.append(argument)
        else:
            folder = argument
    total = 0.0
    for name in names or list(RUNS):
        run = RUNS[name]()
        model(run)
        if run.verify is not None:
            run.verify(run)
        write_run(run, os.path.join(folder, name))
        events = len(run.core.releases) if run.core else 0
        cycles = run.core.cycles() if run.core else 0
        total += run_time(run)
        print("%-14s rx %6d  add %6d  script %4d ops  %6.0f us  events %4d  event max %3d cycles"
              % (name, len(run.rx_line), run.add_length, len(run.script.operations),
                 run_time(run) / 1000, events, cycles))
    print("%-14s %45.0f us" % ("total", total / 1000))


if __name__ == "__main__":
    main(sys.argv[1:])
