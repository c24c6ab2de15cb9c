#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# selftest.py : reference model checked against itself
# ----------------------------------------------------------------------------

import os
import sys
import types

import assembler
import generate
import receive
import rv32i
import script as host
import sdh
import source
import system
import transmit
import vectors

FAILURES = []


def expect(condition, message):
    print("%-4s %s" % ("ok" if condition else "FAIL", message))
    if not condition:
        FAILURES.append(message)


# ----------------------------------------------------------------------------
# Transmit line check, as the testbench does it
# ----------------------------------------------------------------------------

def check_tx(entries, line):
    """Errors of a transmit line against tx_expect entries, by the file rules."""
    errors = []
    tags = {}
    previous_sequence = None
    for frame in range(len(entries) // sdh.FRAME_BYTES):
        base = frame * sdh.FRAME_BYTES
        sequence = set()
        loose = None
        for i in range(sdh.FRAME_BYTES):
            data, kind, second, key = entries[base + i]
            value = line[base + i]
            if kind == transmit.CLASS_EXACT and value != data:
                errors.append((frame, i, "exact"))
            elif kind == transmit.CLASS_EITHER and value not in (data, second):
                errors.append((frame, i, "either"))
            elif kind in (transmit.CLASS_SEQUENCE, transmit.CLASS_LOOSE, transmit.CLASS_RISE):
                sequence.add(value ^ key)
                if loose is None:
                    loose = kind == transmit.CLASS_LOOSE
                    rises = (second,) if kind == transmit.CLASS_RISE else (0, 1, 2) if loose else (1,)
            elif kind == transmit.CLASS_RELATIVE:
                if tags.setdefault(second, value ^ data) != value ^ data:
                    errors.append((frame, i, "relative"))
            elif kind == transmit.CLASS_B1:
                parity = 0
                for byte in line[base - sdh.FRAME_BYTES:base]:
                    parity ^= byte
                if frame == 0 or value ^ key != parity:
                    errors.append((frame, i, "b1"))
            elif kind == transmit.CLASS_B2:
                lane = i - sdh.B2_INDEX
                parity = 0
                for k in range(sdh.FRAME_BYTES):
                    if k % sdh.ROW_BYTES % 12 == lane and not sdh.is_rsoh(k):
                        parity ^= line[base - sdh.FRAME_BYTES + k] ^ entries[base - sdh.FRAME_BYTES + k][3]
                if frame == 0 or value ^ key != parity:
                    errors.append((frame, i, "b2"))
        # the rise is taken from the frame before, if that one carried the number
        if not sequence:
            previous_sequence = None
            continue
        value = min(sequence)
        if len(sequence) != 1:
            errors.append((frame, 0, "sequence differs in frame"))
        elif previous_sequence is None:
            if not loose:
                errors.append((frame, 0, "sequence without a previous frame"))
        elif (value - previous_sequence) % 256 not in rises:
            errors.append((frame, 0, "sequence rise"))
        previous_sequence = value
    return errors


# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

def test_encodings():
    lines = [("addi x1, x0, 1", "t"), ("lw a0, 8(sp)", "t"), ("sw t0, -4(s0)", "t"),
             ("here: beq x0, x0, here", "t"), ("jal ra, there", "t"), ("lui t6, 0x12345", "t"),
             ("there: sub a1, a2, a3", "t"), ("srai t1, t2, 3", "t"), ("ecall", "t")]
    words = assembler.assemble_lines(lines).words
    known = [0x00100093, 0x00812503, 0xFE542E23, 0x00000063, 0x008000EF,
             0x12345FB7, 0x40D605B3, 0x4033D313, 0x00000073]
    expect(words == known, "assembler encodings of nine RV32I instructions")
    try:
        assembler.assemble_lines([("addi x1, x0, 4096", "t")])
        expect(False, "assembler refuses an immediate out of range")
    except assembler.AssemblyError:
        expect(True, "assembler refuses an immediate out of range")


def test_aborts():
    """Each fault of the routines gives its ABORT_INFO cause and word address."""
    paths = [os.path.join(generate.CASES, "faults.S")]
    program = assembler.assemble(paths)
    expected = {"fault_break": rv32i.CAUSE_EBREAK, "fault_illegal": rv32i.CAUSE_ILLEGAL,
                "fault_misaligned": rv32i.CAUSE_MISALIGNED, "fault_window": rv32i.CAUSE_MAP,
                "fault_page": rv32i.CAUSE_MAP, "fault_target": rv32i.CAUSE_TARGET}
    causes = {}
    for label in expected:
        processor = rv32i.Processor(program.words)
        processor.dmem[generate.FAULT_MISSED // 4] = 0
        result = processor.run_event(program.word_address(label), 7, rv32i.EventInputs({}))
        info = result.abort_info or 0
        causes[label] = info >> 10
        start = program.word_address(label)
        expect(start <= (info & 0x3FF) <= start + 2, "%s aborts inside its entry point" % label)
    expect(causes == expected, "abort causes of the fault entry points %s" % causes)

    processor = rv32i.Processor(program.words)
    result = processor.run_event(program.word_address("fault_missed"), 7, rv32i.EventInputs({}))
    expect(result.ended == "ecall" and result.abort_info is None, "fault_missed ends with ECALL")


def capture(time):
    return {"time": time, "half": 0, "words": {}, "unknown": system.UNWRITTEN}


def memory_core(pulse_cycle, operations=()):
    """Entry 5 runs memory.S, and a pulse comes pulse_cycle core cycles into
    the second flywheel frame, after one capture that only arms."""
    program = assembler.assemble([os.path.join(generate.CASES, "memory.S")])
    word = system.table_word(program.word_address("memory"), 0, 0)
    operations = [host.Operation(host.OP_WRITE, host.TABLE + 5, word, 0, 0.0, 0.0),
                  host.Operation(host.OP_WRITE, host.CONTROL, host.SCHED_ENABLE, 0, 0.0, 0.0)] + list(operations)
    frame = host.RESET_RELEASE + system.FRAME_CYCLES * host.CORE_NS
    captures = [capture(host.RESET_RELEASE + 1000.0), capture(frame + pulse_cycle * host.CORE_NS)]
    core = system.Core(operations, program, captures, [], [], frame + 3 * system.FRAME_CYCLES * host.CORE_NS)
    core.simulate()
    return core, frame


def test_scheduler():
    """Frame rule, cuts and host writes next to events."""
    slot = system.SLOT_CYCLES
    last_end = system.LAST_SLOT + slot
    for offset, start, rule in ((system.LAST_SLOT + 10, last_end, "a pulse in the last slot is held to its end"),
                                (last_end + 100, last_end + 100, "a pulse in the idle tail starts the frame"),
                                (6000, 6000, "a pulse inside the frame restarts it")):
        core, frame = memory_core(offset)
        starts = [round((time - frame) / host.CORE_NS) for time, _, _, _ in core.starts if time > frame]
        expect(starts[:1] == [start], "%s (%s)" % (rule, starts[:1]))

    # a cut 40 cycles into entry 5 stops it before its later stores
    core, frame = memory_core(5 * slot + 40)
    whole = memory_core(8000)[0].releases[1].result
    cut = core.releases[1]
    done = [store for store in whole.stores if store[0] < 40]
    expect(cut.result.ended == "overrun" and cut.result.stores == done and len(core.overruns) == 1,
           "a cut stops the running event after %d of its %d stores and counts an overrun"
           % (len(cut.result.stores), len(whole.stores)))
    variants = core.cut_variants()
    outcomes = {(len(variant.overruns), len(variant.releases[1].result.stores)) for variant in variants
                if len(variant.releases) > 1}
    expect({(0, len(whole.stores)), (1, 0), (1, len(whole.stores))} <= outcomes,
           "the cut is moved from before the first store of the event to after its ECALL (%d places)"
           % len(variants))

    # a host write to a word that the event stores, and a read of it
    block = generate.MEMORY_BASE // 4 + 5 * 8
    near = frame + (5 * slot + 20) * host.CORE_NS
    write = host.Operation(host.OP_WRITE, host.DMEM + block, 0x12345678, 0, near, near)
    core = memory_core(8000, [write])[0]
    run = types.SimpleNamespace(name="selftest", margin=system.MARGIN)
    late = near + 4 * system.MARGIN
    read = host.Operation(host.OP_READ, host.DMEM + block, 0, 0xFFFFFFFF, late, late,
                          ("dmem", 4 * block, 0xFFFFFFFF, 0))
    try:
        generate.refuse_free_order(run, [core], read, block)
        expect(False, "a read of a word that a host write and a store reach in either order is refused")
    except ValueError:
        expect(True, "a read of a word that a host write and a store reach in either order is refused")


def test_receive_pulses():
    """The receive detector arms at the first edge after the pad reset, holds
    the pulse in a core or receive reset and stays armed through both."""
    us = 1000.0
    operations = [host.Operation(host.OP_WRITE, host.CONTROL, host.CORE_RESET, 0, 300 * us, 300 * us),
                  host.Operation(host.OP_WRITE, host.CONTROL, 0, 0, 340 * us, 340 * us)]
    captures = [capture(time * us) for time in (100, 200, 320, 400, 450, 600)]
    core = system.Core(operations, None, captures, [500 * us], [], 800 * us)
    expect(core.pulse_captures == [1, 3, 4, 5],
           "first edge arms, an edge in a core reset gives no pulse, arming kept %s" % core.pulse_captures)
    try:
        system.Core(operations, None, captures + [capture(303 * us)], [500 * us], [], 800 * us)
        expect(False, "a capture next to a core reset edge is refused")
    except ValueError:
        expect(True, "a capture next to a core reset edge is refused")


def test_fixed_reads():
    """A fixed DMEM read that the model contradicts is refused, as with the
    check table overlapping the checksum results of entries 96 to 123."""
    saved = generate.CHECK_TABLE
    generate.CHECK_TABLE = generate.CHECK_BASE + 4 * 96
    try:
        run = generate.run_io_bypass()
        generate.model(run)
        expect(False, "io_bypass with the check table inside the checksum results is refused")
    except ValueError as error:
        expect("DMEM word 100" in str(error), "io_bypass with the check table inside the checksum results is "
               "refused (%s)" % error)
    finally:
        generate.CHECK_TABLE = saved


def test_receive_round_trip():
    actions = {(3, 4): "inc", (0, 5): "dec", (9, 5): ("ndf", 500), (10, 4): ("ndf", 50),
               (11, 5): ("ndf_invalid", 1000)}
    stream = source.Stream(generate.AU4_MASK, 8, 1, generate.POINTERS, actions)
    line = stream.line()
    receiver = receive.Receiver(generate.AU4_MASK, generate.ENABLES)
    drop = receiver.run(line)
    errors = sum(frame["words"][96] + frame["words"][97] + sum(frame["words"][98 + k] for k in range(12))
                 for frame in receiver.frames)
    expect(errors == 0, "generated line gives no B1, B2 or B3 error")

    wrong = 0
    for i, (data, spe, j1, check) in enumerate(drop):
        if i < 3 * sdh.FRAME_BYTES or check != receive.CHECK_ALL or sdh.is_toh(i % sdh.FRAME_BYTES):
            continue
        truth = i + sdh.FRAME_BYTES
        if (spe, j1) != (stream.spe[truth], stream.j1[truth]) or data != stream.data[truth]:
            wrong += 1
    expect(wrong == 0, "drop markers and data equal the generated VCs")

    last = receiver.frames[-1]["words"]
    pointers = [last[110 + k] & 0x3FF for k in (0, 3, 6, 9, 10, 11)]
    expect(pointers == [299, 87, 600, 500, 50, 522],
           "pointer values after increment, decrement, NDF and an NDF past 782")

    line[5 * sdh.FRAME_BYTES + 5000] ^= 0x01
    receiver = receive.Receiver(generate.AU4_MASK, generate.ENABLES)
    receiver.run(line)
    totals = [sum(frame["words"][word] for frame in receiver.frames) for word in (96, 97, 98)]
    expect(totals == [1, 1, 1], "one line bit error is seen in B1, B2 and B3")


def pointer_states(words):
    """States of a channel in NORM at 300 after each pointer word."""
    state = receive.PointerState(sdh.Channel(3, False))
    for frame in range(3):
        state.interpret(frame, *sdh.pointer_bytes(300))
    states = []
    for frame, word in enumerate(words, 3):
        state.interpret(frame, word >> 8, word & 0xFF)
        states.append(state.state)
    return states, state.value


def test_pointer_counts():
    """LOP counts of ITU-T G.783: new values are invalid pointers, NDFs are
    counted apart and end a run of invalid pointers."""
    def word(value, ndf=sdh.NDF_NORMAL):
        high, low = sdh.pointer_bytes(value, ndf)
        return high << 8 | low

    news = generate.new_values(300, 8)
    states, _ = pointer_states([word(value) for value in news])
    expect(states[6] == receive.NORM and states[7] == receive.LOP, "LOP at the eighth new value %s" % states)

    invalid = word(300, 0)
    states, value = pointer_states([invalid] * 5 + [word(400, sdh.NDF_ENABLED)] + [invalid] * 2 + [word(400)])
    expect(receive.LOP not in states and value == 400, "an NDF ends a run of invalid pointers %s" % states)

    states, _ = pointer_states([word(300, sdh.NDF_ENABLED)] * 8)
    expect(states[6] == receive.NORM and states[7] == receive.LOP, "LOP at the eighth NDF in a row")

    accepted = next(value for value in news if value != news[4])
    states, value = pointer_states([word(value) for value in news[:5]] + [word(accepted)] * 3)
    expect(states[-1] == receive.NORM and value == accepted, "a third equal new value at the eighth invalid "
           "pointer is accepted %s" % states)

    states, _ = pointer_states([word(300, 0b0111)] * 8)
    expect(receive.LOP not in states, "an NDF with one bit wrong still counts as normal")


def test_configuration():
    """A configuration that changes a channel's enable or its STM-1's AU-4
    bit starts that channel again, and the others keep their state."""
    stream = source.Stream(generate.AU4_MASK, 6, 1, generate.POINTERS)
    line = stream.line()
    first = 4 * sdh.FRAME_BYTES + 5 * sdh.ROW_BYTES
    second = first + 2 * sdh.ROW_BYTES
    events = {first: [("config", (generate.ENABLES & ~(1 << 9)) << 16 | 0b0001)],
              second: [("config", generate.ENABLES << 16 | 0b0001)]}
    receiver = receive.Receiver(generate.AU4_MASK, generate.ENABLES)
    receiver.run(line, events)
    states = {number: receiver.level_at(("state", number), second + 10) for number in (0, 3, 6, 7, 9, 10)}
    expect(states == {0: receive.NORM, 3: receive.NORM, 6: receive.LOP, 7: receive.LOP, 9: receive.LOP,
                      10: receive.NORM},
           "channels of a changed STM-1 and a channel enabled again start in LOP %s" % states)


def test_h3_overhead():
    """B3 and J1 of a decrement in H3 of STM-1 #1 reach their path overhead
    lanes in the frame in which they arrive."""
    pointers = dict(generate.POINTERS)
    pointers.update({0: 696, 1: 0})
    stream = source.Stream(0b0100, 7, 1, pointers, {(0, 4): "dec", (1, 4): "dec"})
    line = stream.line()
    receiver = receive.Receiver(0b0100, generate.ENABLES)
    drop = receiver.run(line)
    frame = [each for each in receiver.frames if each["entry"] == 5 * sdh.FRAME_BYTES][0]
    h3 = [4 * sdh.FRAME_BYTES + sdh.Channel(number, False).h3[0] for number in (0, 1)]
    sent = [stream.data[position + sdh.FRAME_BYTES] for position in h3]
    lanes = [frame["words"][32] >> 8 & 0xFF, frame["words"][35] & 0xFF]
    expect(lanes == sent, "B3 and J1 in H3 are captured %s %s" % (lanes, sent))
    expect(drop[h3[1]][2] == 1 and not drop[h3[0]][2], "J1 in H3 is marked on the drop bus")


def test_framing():
    stream = source.Stream(generate.AU4_MASK, 32, 1, generate.POINTERS)
    stream.bad_framing = set(range(2, 31))
    receiver = receive.Receiver(generate.AU4_MASK, generate.ENABLES)
    receiver.run(stream.line())
    changes = [(entry, change) for entry, change in receiver.changes if not isinstance(change, tuple)]
    frame = sdh.FRAME_BYTES
    expect(changes == [(frame + 24, "inframe"), (5 * frame + 24, "oof"), (29 * frame, "lof")],
           "OOF at the fourth bad pattern and LOF 24 frames later %s" % changes[:4])


def test_transmit_round_trip():
    actions = {(3, 7): "inc", (0, 8): "dec", (9, 8): "inc", (6, 9): "inc", (10, 9): ("ndf", 300),
               (4, 9): ("jump", 200), (4, 10): "inc"}
    add = source.Stream(0b0110, 12, 2, generate.ADD_POINTERS, actions, bus=True)
    entries = add.bus_entries()
    overhead = {(r, c): source.far_end_toh(r, c) for r in range(9) for c in range(9)
                if sdh.from_overhead_buffer(r, c)}
    frames = transmit.Transmitter(0b0110, generate.ENABLES).run(entries, lambda f: overhead,
                                                               [transmit.LineStart(0)])
    line = transmit.scrambled_line(frames, offsets={tag: 0x5A ^ tag for tag in range(64)})
    receiver = receive.Receiver(0b0110, generate.ENABLES)
    drop = receiver.run(line)

    errors = sum(frame["words"][96] + frame["words"][97] + sum(frame["words"][98 + k] for k in range(10))
                 for frame in receiver.frames)
    expect(errors == 0, "transmitted line gives no parity error at the receiver")

    # windows 9 and 10 carry a new J1, which the far end follows a frame late
    wrong = 0
    compared = 0
    for i, (data, spe, j1, _) in enumerate(drop):
        if i < 5 * sdh.FRAME_BYTES or not spe or 9 * sdh.FRAME_BYTES <= i < 11 * sdh.FRAME_BYTES + 3240:
            continue
        value, add_spe, add_j1 = entries[i]
        if value == 0xA5 and not add_j1:
            continue
        compared += 1
        wrong += (data, spe, j1) != (value, add_spe, add_j1)
    expect(compared > 30000 and wrong == 0, "add bus payload comes back on the drop bus (%d bytes)" % compared)

    entries_tx = transmit.expectation(frames)[2 * sdh.FRAME_BYTES:]
    sent = line[2 * sdh.FRAME_BYTES:]
    expect(not check_tx(entries_tx, sent), "transmit line passes its own expectation")
    for position, label in ((3 * sdh.FRAME_BYTES + 5000, "payload byte"),
                            (4 * sdh.FRAME_BYTES + sdh.B2_INDEX + 3, "B2 byte"),
                            (4 * sdh.FRAME_BYTES + sdh.B1_INDEX, "B1 byte")):
        bad = bytearray(sent)
        bad[position] ^= 0x10
        expect(check_tx(entries_tx, bad), "a wrong %s is caught" % label)


def pointer_word(frames, frame, channel):
    h1, h2 = frames[frame][channel.h1], frames[frame][channel.h2]
    return h1 << 8 | h2 if isinstance(h1, int) and isinstance(h2, int) else None


def test_transmit_rules():
    """The transmit decisions of the specification, one case each."""
    au4 = 0b0101
    enables = generate.ENABLES & ~(1 << 4) & ~(1 << 6)
    plan = {c.number: c for c in sdh.channel_plan(au4)}
    actions = {(0, 0): "inc", (3, 2): ("jump", 200), (3, 3): "inc", (9, 4): "inc", (0, 5): "dec_first",
               (0, 6): "inc_first", (11, 6): "dec"}
    add = source.Stream(au4, 9, 2, generate.ADD_POINTERS, actions, bus=True)
    entries = add.bus_entries()
    transmitter = transmit.Transmitter(au4, enables)
    starts = [transmit.LineStart(0), transmit.LineStart(7, 6 * sdh.FRAME_BYTES + 4000)]
    frames = transmitter.run(entries, lambda f: {}, starts)

    def word(value, bits=0, ndf=sdh.NDF_NORMAL):
        return (ndf << 12) | (sdh.SS_BITS << 10) | (value ^ bits)

    # disabled channels send AU-AIS
    ais = []
    for number in (4, 6):
        channel = plan[number]
        places = [channel.h1, channel.h2] + channel.h3 + [p for p, _ in channel.fill]
        places += [p % sdh.FRAME_BYTES for p in channel.window]
        ais.append(all(frames[3][p] == 0xFF for p in places))
    expect(all(ais), "disabled AU-3 and AU-4 send all ones in H1 to H3 and the payload")

    # first frame: no justification without a J1 in the window before it
    expect(pointer_word(frames, 0, plan[0]) == word(0), "no justification in the first frame (AU-4 at 120)")
    expect(pointer_word(frames, 1, plan[0]) == word(121, ndf=sdh.NDF_ENABLED), "the J1 goes out with NDF next")

    # a justification wins over a J1 moved in the window before, which
    # follows with NDF
    expect(pointer_word(frames, 3, plan[3]) == word(500, sdh.I_BITS), "justification wins over a J1 move")
    expect(pointer_word(frames, 4, plan[3]) == word(201, ndf=sdh.NDF_ENABLED), "the moved J1 follows with NDF")
    expect(pointer_word(frames, 4, plan[9]) == word(260, sdh.I_BITS), "AU-3 increment")
    expect(pointer_word(frames, 6, plan[11]) == word(521, sdh.D_BITS), "AU-3 decrement")

    # AU-4 decisions from the first byte of the group
    expect(pointer_word(frames, 5, plan[0]) == word(121, sdh.D_BITS), "AU-4 decrement from the first H3 byte")
    expect(all(frames[5][p] == entries[5 * sdh.FRAME_BYTES + p][0] for p in plan[0].h3),
           "AU-4 decrement sends all three H3 bytes as VC")
    expect(pointer_word(frames, 6, plan[0]) == word(120, sdh.I_BITS), "AU-4 increment from the first stuff byte")

    # first frame after a reset: zero overhead buffer bytes and B1
    zeros = [frames[7][sdh.toh_position(r, c)] == 0 for r in range(9) for c in range(9)
             if sdh.from_overhead_buffer(r, c)]
    expect(all(zeros) and frames[0][sdh.B1_INDEX] == 0 and frames[7][sdh.B1_INDEX] == 0,
           "first frame after start and reset: zero overhead bytes and B1")
    expect(frames[6][:4000] != [transmit.UNKNOWN] * 4000 and frames[6][4000:] == [transmit.UNKNOWN] * (sdh.FRAME_BYTES - 4000),
           "a frame cut by a reset is known up to the cut")


def test_transmit_halves():
    """Every flip copies, the first after a transmit reset included, a
    release next to a flip may land on either side of it, a flip inside a
    core reset or next to its end is copied as the core leaves reset, and
    a copy that a core reset cuts short is whole once the reset has
    ended."""
    us = 1000.0

    def release(time, value):
        return types.SimpleNamespace(time=time * us, frame_count=int(time), variants=[{1: (value, 0)}])

    flips = [system.Flip(frame, time * us, (time - 8) * us, (time + 22) * us)
             for frame, time in enumerate((100, 225, 350, 475, 600))]
    core = types.SimpleNamespace(releases=[release(50, 0xA), release(105, 0xD), release(260, 0xB),
                                           release(420, 0xC)],
                                 uncertain_writes=[], core_resets=[])
    sent = system.transmit_halves(core, flips, [400 * us], [], 6)
    values = [sorted(written[0] for written, _ in frame[1]) if frame else None for frame in sent]
    expect(values == [None, [0xA, 0xD], [0xD], [0xB], [0xC], [0xC]],
           "each flip copies, the first after a transmit reset included %s" % values)

    # a flip next to the end of a core reset, refused only with a store between
    core.core_resets = [(215 * us, 222 * us)]
    sent = system.transmit_halves(core, flips, [400 * us], [], 6)
    held = [sorted(written[0] for written, _ in frame[1]) if frame else None for frame in sent]
    expect(held == values, "a flip next to the end of a core reset is copied %s" % held)
    core.releases.insert(2, release(223, 0xE))
    try:
        system.transmit_halves(core, flips, [400 * us], [], 6)
        expect(False, "a flip next to the end of a core reset with a store between is refused")
    except ValueError:
        expect(True, "a flip next to the end of a core reset with a store between is refused")
    del core.releases[2]

    # a flip inside a core reset is copied as the core leaves it
    core.releases = core.releases[:3]
    core.core_resets = [(300 * us, 400 * us)]
    sent = system.transmit_halves(core, flips, [], [], 6)
    values = [sorted(written[0] for written, _ in frame[1]) if frame else None for frame in sent]
    expect(values == [None, [0xA, 0xD], [0xD], [0xB], [0xB], [0xB]],
           "a flip inside a core reset is copied as the core leaves it %s" % values)

    # a core reset cuts the copy of the flip at 225 us after a store into the new half
    core.releases = [release(50, 0xA), release(223, 0xB), release(226, 0xC)]
    core.core_resets = [(226.5 * us, 230 * us)]
    sent = system.transmit_halves(core, flips, [], [], 6)
    values = [sorted(written[0] for written, _ in frame[1]) if frame else None for frame in sent]
    expect(values == [None, [0xA], [0xA, 0xB, 0xC], [0xC], [0xC], [0xC]],
           "a store after a flip whose copy a core reset cuts is sent after the next flip %s" % values)

    # the same reset spans the next flip, which sends the cut half
    core.core_resets = [(226.5 * us, 360 * us)]
    sent = system.transmit_halves(core, flips, [], [], 6)
    values = [sorted(written[0] for written, _ in frame[1]) if frame else None for frame in sent]
    expect(values == [None, [0xA], [0xA, 0xB, 0xC], [0xA, 0xC], [0xC], [0xC]],
           "a half whose copy a core reset cuts is sent whole after the first flip after the reset %s"
           % values)


def test_run_files(folder):
    for name in sorted(generate.RUNS):
        path = os.path.join(folder, name)
        if not os.path.isdir(path):
            continue
        run = generate.RUNS[name]()
        generate.model(run)
        script = [line.strip() for line in open(os.path.join(path, "spi_script.hex")) if not line.startswith("//")]
        expect(script == run.script.lines(), "%s: spi_script.hex equals the model" % name)
        if run.add_frames:
            start = transmit.FIRST_COMPARED * sdh.FRAME_BYTES
            stored = vectors.read_stream(os.path.join(path, "tx_expect.hex"))
            current = run.tx[start:run.add_length]
            expect(stored == current, "%s: tx_expect.hex equals the model" % name)
            line = transmit.scrambled_line(run.tx_frames, sequence=_sequence(run))
            errors = check_tx(current, line[start:run.add_length])
            expect(not errors, "%s: model transmit line passes tx_expect.hex %s" % (name, errors[:3]))
        if run.rx_frames:
            stored = vectors.read_stream(os.path.join(path, "rx_line.hex"))
            expect([value for (value,) in stored] == list(run.rx_line), "%s: rx_line.hex equals the model" % name)
            first = next(i for i, (_, spe, j1, check) in enumerate(run.drop)
                         if j1 and not spe and check == receive.CHECK_ALL)
            stored = vectors.read_stream(os.path.join(path, "drop_expect.hex"))
            expect(stored == run.drop[first:], "%s: drop_expect.hex equals the model" % name)
        for stream in ("rx_line.hex", "add_bus.hex", "drop_expect.hex", "tx_expect.hex"):
            if os.path.exists(os.path.join(path, stream)):
                depth = len(vectors.read_stream(os.path.join(path, stream)))
                expect(depth <= vectors.DEPTH, "%s: %s holds %d entries" % (name, stream, depth))


def _sequence(run):
    """A sequence number per transmit frame that the classes allow."""
    numbers = {}
    value = 0
    for frame, line in enumerate(run.tx_frames):
        kinds = {line[sdh.toh_position(r, c)] for r, c in ((0, 7), (0, 8))}
        kind = next(iter(kinds))
        if isinstance(kind, tuple) and kind[0] == "sequence":
            value = (value + 1) & 0xFF
        elif isinstance(kind, tuple) and kind[0] == "rise":
            value = (value + kind[1]) & 0xFF
        numbers[frame] = value
    return numbers


def main(arguments):
    test_encodings()
    test_aborts()
    test_receive_round_trip()
    test_framing()
    test_pointer_counts()
    test_configuration()
    test_h3_overhead()
    test_transmit_round_trip()
    test_transmit_rules()
    test_scheduler()
    test_fixed_reads()
    test_receive_pulses()
    test_transmit_halves()
    folder = arguments[0] if arguments else generate.CASES
    test_run_files(folder)
    print("%d failed" % len(FAILURES))
    return 1 if FAILURES else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
