# ----------------------------------------------------------------------------
# script.py : host script with a time estimate for every operation
# ----------------------------------------------------------------------------

import bisect

# ----------------------------------------------------------------------------
# Clocks and operations
# ----------------------------------------------------------------------------

CORE_NS   = 8.333
LINE_NS   = 12.86

OP_WRITE    = 0x1
OP_READ     = 0x2
OP_WAIT     = 0x3
OP_WAIT_RX  = 0x4
OP_RANGE    = 0x5
OP_WAIT_ADD = 0x6
OP_RESET    = 0x7
OP_START    = 0x8
OP_RX_STOP  = 0x9
OP_RX_LOS   = 0xA
OP_RX_PPM   = 0xB
OP_ADD_PPM  = 0xC
OP_POLL     = 0xD
OP_PINS     = 0xE
OP_ADD_STOP = 0xF

WRITE_CYCLES  = 208
WORD_CYCLES   = 256
READ_CYCLES   = 528
POLL_LIMIT    = 200000

# The bench releases rst_n 8 core cycles before the first operation.
RESET_RELEASE = -8 * CORE_NS

# host word addresses
IMEM          = 0x0000
DMEM          = 0x1000
TABLE         = 0x2000
ID            = 0x3000
CONTROL       = 0x3001
LINE_CONFIG   = 0x3002
STATUS        = 0x3003
ALARM         = 0x3004
ALARM_MASK    = 0x3005
EVENT_COUNT   = 0x3006
OVERRUN_COUNT = 0x3007
SKIP_COUNT    = 0x3008
FRAME_COUNT   = 0x3009
ABORT_INFO    = 0x300A
MAILBOX_IN    = 0x300B
MAILBOX_OUT   = 0x300C
BIST_STATUS   = 0x300D

SCHED_ENABLE  = 0x01
RX_RESET      = 0x02
TX_RESET      = 0x04
CORE_RESET    = 0x08
BIST_START    = 0x10

# pins sampled by OP_PINS
PIN_TX_OFF     = 0x20
PIN_IRQ_N      = 0x10
PIN_ALARM_RX   = 0x08
PIN_ALARM_CORE = 0x04
PIN_BIST_DONE  = 0x02
PIN_BIST_FAIL  = 0x01


class Operation:

    def __init__(self, code, address, data, mask, start, end, check=None):
        self.code = code
        self.address = address
        self.data = data
        self.mask = mask
        self.start = start
        self.end = end
        self.check = check

    def line(self):
        return "%x %04x %08x %08x" % (self.code, self.address, self.data & 0xFFFFFFFF,
                                      self.mask & 0xFFFFFFFF)


# ----------------------------------------------------------------------------
# Script
# ----------------------------------------------------------------------------

class Script:
    """Operations in order, each placed in time as the testbench plays it."""

    def __init__(self, rx_ppm=0, add_ppm=0):
        self.operations = []
        self.now = 0.0
        self.start_time = None
        self.rx_period = LINE_NS * (1 + rx_ppm * 1e-6)
        self.add_period = LINE_NS * (1 + add_ppm * 1e-6)
        self.stops = []
        self.stop_entries = []
        self.stop_offsets = [0.0]
        self.add_stops = []
        self.add_stop_entries = []
        self.add_stop_offsets = [0.0]
        self.resets = []
        self.last_write = None
        if rx_ppm:
            self._add(OP_RX_PPM, 0, rx_ppm, 0, 0)
        if add_ppm:
            self._add(OP_ADD_PPM, 0, add_ppm, 0, 0)

    def _add(self, code, address, data, mask, cycles, check=None):
        start = self.now
        self.now += cycles * CORE_NS
        operation = Operation(code, address, data, mask, start, self.now, check)
        self.operations.append(operation)
        return operation

    # ------------------------------------------------------------------------
    # Line time
    # ------------------------------------------------------------------------

    def rx_time(self, entry):
        """Time at which receive entry is driven."""
        index = bisect.bisect_right(self.stop_entries, entry)
        return self.start_time + (entry + 1) * self.rx_period + self.stop_offsets[index]

    def rx_entry(self, time):
        """Last receive entry driven by a time."""
        if self.start_time is None or time < self.start_time + self.rx_period:
            return -1
        entry = int((time - self.start_time) / self.rx_period) - 1
        while entry >= 0 and self.rx_time(entry) > time:
            entry -= 1
        return entry

    def add_time(self, entry):
        index = bisect.bisect_right(self.add_stop_entries, entry)
        return self.start_time + (entry + 1) * self.add_period + self.add_stop_offsets[index]

    def add_entry(self, time):
        if self.start_time is None or time < self.start_time + self.add_period:
            return -1
        entry = int((time - self.start_time) / self.add_period) - 1
        while entry >= 0 and self.add_time(entry) > time:
            entry -= 1
        return entry

    # ------------------------------------------------------------------------
    # Operations
    # ------------------------------------------------------------------------

    def write(self, address, data):
        if self.last_write is not None and self.operations[-1].code == OP_WRITE and address == self.last_write + 1:
            cycles = WORD_CYCLES
        else:
            cycles = WRITE_CYCLES + WORD_CYCLES
        self.last_write = address
        return self._add(OP_WRITE, address, data, 0, cycles)

    def write_block(self, address, words):
        for offset, word in enumerate(words):
            self.write(address + offset, word)

    def read(self, address, data=0, mask=0xFFFFFFFF, check=None):
        """A read, fixed now or resolved from the model later through check."""
        return self._add(OP_READ, address, data, mask, READ_CYCLES, check)

    def range(self, address, low, high):
        return self._add(OP_RANGE, address, low, high, READ_CYCLES)

    def poll(self, address, data, mask, expected_cycles):
        return self._add(OP_POLL, address, data, mask, expected_cycles)

    def pins(self, data, mask, check=None):
        return self._add(OP_PINS, 0, data, mask, 0, check)

    def wait(self, cycles):
        return self._add(OP_WAIT, 0, cycles, 0, cycles)

    def wait_rx(self, entry):
        operation = self._add(OP_WAIT_RX, 0, entry, 0, 0)
        self.now = max(self.now, self.rx_time(entry))
        operation.end = self.now
        return operation

    def wait_add(self, entry):
        operation = self._add(OP_WAIT_ADD, 0, entry, 0, 0)
        self.now = max(self.now, self.add_time(entry))
        operation.end = self.now
        return operation

    def start(self):
        operation = self._add(OP_START, 0, 0, 0, 1)
        self.start_time = self.now
        return operation

    def _stop(self, code, periods, entry_of, time_of, period, stops, entries, offsets):
        entry = entry_of(self.now) + 1
        begin = time_of(entry - 1) + period
        duration = periods * period
        stops.append((begin, begin + duration))
        entries.append(entry)
        offsets.append(offsets[-1] + duration)
        self._add(code, 0, periods, 0, 1)
        return entry

    def rx_stop(self, periods):
        """Hold rx_clk from the next entry; returns that entry."""
        return self._stop(OP_RX_STOP, periods, self.rx_entry, self.rx_time, self.rx_period,
                          self.stops, self.stop_entries, self.stop_offsets)

    def add_stop(self, periods):
        """Hold add_clk from the next entry; returns that entry."""
        return self._stop(OP_ADD_STOP, periods, self.add_entry, self.add_time, self.add_period,
                          self.add_stops, self.add_stop_entries, self.add_stop_offsets)

    def rx_los(self, level):
        entry = self.rx_entry(self.now) + 1
        self._add(OP_RX_LOS, 0, level, 0, 1)
        return entry

    def pad_reset(self, cycles):
        self.resets.append((self.now, self.now + cycles * CORE_NS))
        return self._add(OP_RESET, 0, cycles, 0, cycles)

    def lines(self):
        return [operation.line() for operation in self.operations]
