# ----------------------------------------------------------------------------
# rv32i.py : instruction-set model of the event processor
# ----------------------------------------------------------------------------

import random

# ----------------------------------------------------------------------------
# Address map
# ----------------------------------------------------------------------------

DMEM_BYTES     = 0x1000
OHB_RX_BASE    = 0x10000000
OHB_TX_BASE    = 0x20000000
OHB_BYTES      = 0x200
REGISTER_BASE  = 0x30000000
EVENT_ARG      = 0x30000000
LINE_STATUS    = 0x30000004
CPU_ALARM      = 0x30000008
MAILBOX_OUT    = 0x3000000C
MAILBOX_IN     = 0x30000010
FRAME_COUNT    = 0x30000014
SCHEDULE_BASE  = 0x40000000

START_CYCLES   = 4
BRANCH_CYCLES  = 3
IO_CYCLES      = 2
IMEM_BYTES     = 0x1000

# ABORT_INFO causes
CAUSE_EBREAK     = 1
CAUSE_ILLEGAL    = 2
CAUSE_MISALIGNED = 3
CAUSE_MAP        = 4
CAUSE_TARGET     = 5

EBREAK_WORD    = 0x00100073
ECALL_WORD     = 0x00000073


class EventInputs:
    """What one event sees on the I/O bus."""

    def __init__(self, ohb_rx, argument=0, entry=0, context=0, line_status=0,
                 frame_count=0, mailbox_in=0, schedule=()):
        self.ohb_rx = ohb_rx
        self.argument = argument
        self.entry = entry
        self.context = context
        self.line_status = line_status
        self.frame_count = frame_count
        self.mailbox_in = mailbox_in
        self.schedule = list(schedule)


class EventResult:

    def __init__(self):
        self.ohb_tx = {}
        self.stores = []
        self.cycles = 0
        self.instructions = 0
        self.ended = None
        self.alarm = 0
        self.abort_info = None


def _signed(value):
    return value - (1 << 32) if value & 0x80000000 else value


# ----------------------------------------------------------------------------
# Processor
# ----------------------------------------------------------------------------

class Processor:

    def __init__(self, imem, seed=1):
        self.imem = list(imem) + [0] * (1024 - len(imem))
        generator = random.Random(seed)
        self.dmem = [generator.getrandbits(32) for _ in range(1024)]
        self.registers = [[generator.getrandbits(32) for _ in range(32)] for _ in range(8)]
        self.mailbox_out = 0
        self.alarm = 0

    # ------------------------------------------------------------------------
    # Memory
    # ------------------------------------------------------------------------

    def _load(self, address, size, signed, inputs):
        if address % size:
            raise _Abort(CAUSE_MISALIGNED, "misaligned load at 0x%08x" % address)
        if address < DMEM_BYTES:
            word = self.dmem[address >> 2]
            shift = (address & 3) * 8
            value = word >> shift & ((1 << (8 * size)) - 1)
            if signed and value >> (8 * size - 1):
                value -= 1 << (8 * size)
            return value & 0xFFFFFFFF, False
        if size != 4:
            raise _Abort(CAUSE_MAP, "narrow I/O load at 0x%08x" % address)
        if OHB_RX_BASE <= address < OHB_RX_BASE + OHB_BYTES:
            return inputs.ohb_rx.get((address - OHB_RX_BASE) >> 2, 0) & 0xFFFFFFFF, True
        if OHB_TX_BASE <= address < OHB_TX_BASE + OHB_BYTES:
            return 0, True
        if address == EVENT_ARG:
            return inputs.argument | inputs.entry << 8 | inputs.context << 15, True
        if address == LINE_STATUS:
            return inputs.line_status, True
        if address == MAILBOX_OUT:
            return self.mailbox_out, True
        if address == MAILBOX_IN:
            return inputs.mailbox_in, True
        if address == FRAME_COUNT:
            return inputs.frame_count & 0xFFFFFFFF, True
        if SCHEDULE_BASE <= address < SCHEDULE_BASE + 4 * 128:
            entry = (address - SCHEDULE_BASE) >> 2
            return inputs.schedule[entry] if entry < len(inputs.schedule) else 0, True
        raise _Abort(CAUSE_MAP, "load outside the map at 0x%08x" % address)

    def _store(self, address, size, value, inputs, result):
        if address % size:
            raise _Abort(CAUSE_MISALIGNED, "misaligned store at 0x%08x" % address)
        if address < DMEM_BYTES:
            index = address >> 2
            shift = (address & 3) * 8
            mask = ((1 << (8 * size)) - 1) << shift
            self.dmem[index] = (self.dmem[index] & ~mask | (value << shift) & mask) & 0xFFFFFFFF
            return
        if size != 4:
            raise _Abort(CAUSE_MAP, "narrow I/O store at 0x%08x" % address)
        if OHB_TX_BASE <= address < OHB_TX_BASE + OHB_BYTES:
            result.ohb_tx[(address - OHB_TX_BASE) >> 2] = value
        elif address == CPU_ALARM:
            result.alarm |= value & 0xFFFF
            self.alarm |= value & 0xFFFF
        elif address == MAILBOX_OUT:
            self.mailbox_out = value
        else:
            raise _Abort(CAUSE_MAP, "store outside the map at 0x%08x" % address)

    # ------------------------------------------------------------------------
    # Event
    # ------------------------------------------------------------------------

    def run_event(self, start_word, context, inputs, limit=None):
        """Run from start_word until ECALL, an abort, or the stop.

        Only instructions that reach X before cycle limit execute, so a stop
        that takes effect in cycle L - 1 is given as limit L.
        """
        result = EventResult()
        registers = self.registers[context]
        pc = start_word * 4
        cycles = START_CYCLES
        pending = {}
        try:
            while True:
                word = self.imem[(pc >> 2) & 0x3FF]
                opcode = word & 0x7F
                rd = word >> 7 & 0x1F
                funct3 = word >> 12 & 7
                rs1 = word >> 15 & 0x1F
                rs2 = word >> 20 & 0x1F
                funct7 = word >> 25

                # load-use stalls
                sources = self._sources(opcode, rs1, rs2)
                stall = max([pending.get(r, 0) for r in sources] + [0])
                if limit is not None and cycles + 1 + stall >= limit:
                    result.ended = "overrun"
                    cycles = limit
                    break
                result.instructions += 1
                cycles += 1 + stall
                pending = {r: max(0, d - 1 - stall) for r, d in pending.items() if d - 1 - stall > 0}

                a = registers[rs1] if rs1 else 0
                b = registers[rs2] if rs2 else 0
                next_pc = pc + 4
                value = None

                if opcode == 0x37:
                    value = word & 0xFFFFF000
                elif opcode == 0x17:
                    value = (pc + (word & 0xFFFFF000)) & 0xFFFFFFFF
                elif opcode == 0x6F:
                    offset = ((word >> 31) << 20 | (word >> 12 & 0xFF) << 12
                              | (word >> 20 & 1) << 11 | (word >> 21 & 0x3FF) << 1)
                    offset -= (word >> 31) << 21
                    value = next_pc
                    next_pc = (pc + offset) & 0xFFFFFFFF
                    cycles += BRANCH_CYCLES
                elif opcode == 0x67 and funct3 == 0:
                    value = next_pc
                    next_pc = (a + (_signed(word) >> 20)) & 0xFFFFFFFE
                    cycles += BRANCH_CYCLES
                elif opcode == 0x63:
                    offset = ((word >> 31) << 12 | (word >> 7 & 1) << 11
                              | (word >> 25 & 0x3F) << 5 | (word >> 8 & 0xF) << 1)
                    offset -= (word >> 31) << 13
                    taken = {0: a == b, 1: a != b, 4: _signed(a) < _signed(b),
                             5: _signed(a) >= _signed(b), 6: a < b, 7: a >= b}.get(funct3)
                    if taken is None:
                        raise _Abort(CAUSE_ILLEGAL, "illegal branch")
                    if taken:
                        next_pc = (pc + offset) & 0xFFFFFFFF
                        cycles += BRANCH_CYCLES
                elif opcode == 0x03:
                    address = (a + (_signed(word) >> 20)) & 0xFFFFFFFF
                    size, signed = {0: (1, True), 1: (2, True), 2: (4, False),
                                    4: (1, False), 5: (2, False)}.get(funct3, (0, False))
                    if not size:
                        raise _Abort(CAUSE_ILLEGAL, "illegal load")
                    value, io = self._load(address, size, signed, inputs)
                    if io:
                        cycles += IO_CYCLES
                    if rd:
                        pending[rd] = 2
                elif opcode == 0x23:
                    offset = (_signed(word) >> 25) << 5 | rd
                    address = (a + offset) & 0xFFFFFFFF
                    size = {0: 1, 1: 2, 2: 4}.get(funct3)
                    if not size:
                        raise _Abort(CAUSE_ILLEGAL, "illegal store")
                    self._store(address, size, b, inputs, result)
                    result.stores.append((cycles, address))
                elif opcode == 0x13:
                    immediate = _signed(word) >> 20
                    shift = rs2
                    if funct3 == 0:
                        value = a + immediate
                    elif funct3 == 2:
                        value = int(_signed(a) < immediate)
                    elif funct3 == 3:
                        value = int(a < (immediate & 0xFFFFFFFF))
                    elif funct3 == 4:
                        value = a ^ immediate
                    elif funct3 == 6:
                        value = a | immediate
                    elif funct3 == 7:
                        value = a & immediate
                    elif funct3 == 1 and funct7 == 0:
                        value = a << shift
                    elif funct3 == 5 and funct7 == 0:
                        value = a >> shift
                    elif funct3 == 5 and funct7 == 0x20:
                        value = _signed(a) >> shift
                    else:
                        raise _Abort(CAUSE_ILLEGAL, "illegal immediate operation")
                elif opcode == 0x33:
                    key = (funct3, funct7)
                    operations = {
                        (0, 0): lambda: a + b, (0, 0x20): lambda: a - b,
                        (1, 0): lambda: a << (b & 31), (2, 0): lambda: int(_signed(a) < _signed(b)),
                        (3, 0): lambda: int(a < b), (4, 0): lambda: a ^ b,
                        (5, 0): lambda: a >> (b & 31), (5, 0x20): lambda: _signed(a) >> (b & 31),
                        (6, 0): lambda: a | b, (7, 0): lambda: a & b,
                    }
                    if key not in operations:
                        raise _Abort(CAUSE_ILLEGAL, "illegal register operation")
                    value = operations[key]()
                elif opcode == 0x0F:
                    pass
                elif word == ECALL_WORD:
                    result.ended = "ecall"
                    break
                elif word == EBREAK_WORD:
                    raise _Abort(CAUSE_EBREAK, "ebreak")
                else:
                    raise _Abort(CAUSE_ILLEGAL, "illegal instruction 0x%08x" % word)

                if next_pc != pc + 4 and (next_pc >= IMEM_BYTES or next_pc & 3):
                    raise _Abort(CAUSE_TARGET, "jump target 0x%08x" % next_pc)

                if value is not None and rd:
                    registers[rd] = value & 0xFFFFFFFF
                    if opcode != 0x03:
                        pending.pop(rd, None)
                pc = next_pc
        except _Abort as abort:
            result.ended = "abort: %s" % abort.message
            result.abort_info = (pc >> 2 & 0x3FF) | abort.cause << 10
            self.alarm |= 0x2
        result.cycles = cycles
        return result

    @staticmethod
    def _sources(opcode, rs1, rs2):
        if opcode in (0x37, 0x17, 0x6F):
            return []
        if opcode in (0x67, 0x03, 0x13):
            return [rs1]
        return [rs1, rs2]


class _Abort(Exception):

    def __init__(self, cause, message):
        super().__init__(message)
        self.cause = cause
        self.message = message
