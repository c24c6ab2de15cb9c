# ----------------------------------------------------------------------------
# assembler.py : two-pass RV32I assembler for the routines
# ----------------------------------------------------------------------------

import os
import re

# ----------------------------------------------------------------------------
# Registers and encodings
# ----------------------------------------------------------------------------

ABI_NAMES = ["zero", "ra", "sp", "gp", "tp", "t0", "t1", "t2",
             "s0", "s1", "a0", "a1", "a2", "a3", "a4", "a5",
             "a6", "a7", "s2", "s3", "s4", "s5", "s6", "s7",
             "s8", "s9", "s10", "s11", "t3", "t4", "t5", "t6"]

REGISTERS = {name: number for number, name in enumerate(ABI_NAMES)}
REGISTERS.update({"x%d" % n: n for n in range(32)})
REGISTERS["fp"] = 8

# mnemonic: (format, opcode, funct3, funct7)
INSTRUCTIONS = {
    "lui":   ("U", 0x37, 0, 0),
    "auipc": ("U", 0x17, 0, 0),
    "jal":   ("J", 0x6F, 0, 0),
    "jalr":  ("I", 0x67, 0, 0),
    "beq":   ("B", 0x63, 0, 0),
    "bne":   ("B", 0x63, 1, 0),
    "blt":   ("B", 0x63, 4, 0),
    "bge":   ("B", 0x63, 5, 0),
    "bltu":  ("B", 0x63, 6, 0),
    "bgeu":  ("B", 0x63, 7, 0),
    "lb":    ("L", 0x03, 0, 0),
    "lh":    ("L", 0x03, 1, 0),
    "lw":    ("L", 0x03, 2, 0),
    "lbu":   ("L", 0x03, 4, 0),
    "lhu":   ("L", 0x03, 5, 0),
    "sb":    ("S", 0x23, 0, 0),
    "sh":    ("S", 0x23, 1, 0),
    "sw":    ("S", 0x23, 2, 0),
    "addi":  ("I", 0x13, 0, 0),
    "slti":  ("I", 0x13, 2, 0),
    "sltiu": ("I", 0x13, 3, 0),
    "xori":  ("I", 0x13, 4, 0),
    "ori":   ("I", 0x13, 6, 0),
    "andi":  ("I", 0x13, 7, 0),
    "slli":  ("SH", 0x13, 1, 0x00),
    "srli":  ("SH", 0x13, 5, 0x00),
    "srai":  ("SH", 0x13, 5, 0x20),
    "add":   ("R", 0x33, 0, 0x00),
    "sub":   ("R", 0x33, 0, 0x20),
    "sll":   ("R", 0x33, 1, 0x00),
    "slt":   ("R", 0x33, 2, 0x00),
    "sltu":  ("R", 0x33, 3, 0x00),
    "xor":   ("R", 0x33, 4, 0x00),
    "srl":   ("R", 0x33, 5, 0x00),
    "sra":   ("R", 0x33, 5, 0x20),
    "or":    ("R", 0x33, 6, 0x00),
    "and":   ("R", 0x33, 7, 0x00),
    "fence": ("N", 0x0F, 0, 0),
    "ecall": ("N", 0x73, 0, 0),
    "ebreak": ("N", 0x73, 0, 0),
}

PSEUDO = ("li", "mv", "j", "ret", "nop")


class AssemblyError(Exception):
    pass


# ----------------------------------------------------------------------------
# Expressions
# ----------------------------------------------------------------------------

_EXPRESSION = re.compile(r"^[\w\s+\-*/()<>|&~^]+$")


def evaluate(text, symbols, where):
    text = text.strip()
    if not _EXPRESSION.match(text):
        raise AssemblyError("%s: bad expression '%s'" % (where, text))

    def name(match):
        word = match.group(0)
        if re.match(r"^(0x[0-9a-fA-F]+|0b[01]+|\d+)$", word):
            return word
        if word not in symbols:
            raise AssemblyError("%s: unknown symbol '%s'" % (where, word))
        return "(%d)" % symbols[word]

    python = re.sub(r"\b\w+\b", name, text).replace("/", "//")
    return int(eval(python, {"__builtins__": {}}, {}))


def _register(text, where):
    text = text.strip()
    if text not in REGISTERS:
        raise AssemblyError("%s: bad register '%s'" % (where, text))
    return REGISTERS[text]


def _signed(value, bits, where):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if not low <= value <= high:
        raise AssemblyError("%s: value %d out of %d-bit range" % (where, value, bits))
    return value & ((1 << bits) - 1)


def _split_li(value):
    value &= 0xFFFFFFFF
    low = value & 0xFFF
    if low >= 0x800:
        low -= 0x1000
    high = ((value - low) >> 12) & 0xFFFFF
    return high, low


def _li_size(value):
    signed = value - (1 << 32) if value & 0x80000000 else value
    if -2048 <= signed <= 2047:
        return 1
    return 1 if _split_li(value)[1] == 0 else 2


# ----------------------------------------------------------------------------
# Source reading
# ----------------------------------------------------------------------------

def read_source(path, seen=None):
    """Lines of a file with .include expanded once, as (text, where)."""
    seen = seen if seen is not None else set()
    path = os.path.normpath(path)
    if path in seen:
        return []
    seen.add(path)
    lines = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            where = "%s:%d" % (os.path.basename(path), number)
            text = line.split("#", 1)[0].strip()
            match = re.match(r'^\.include\s+"([^"]+)"$', text)
            if match:
                lines += read_source(os.path.join(os.path.dirname(path), match.group(1)), seen)
            elif text:
                lines.append((text, where))
    return lines


# ----------------------------------------------------------------------------
# Assembler
# ----------------------------------------------------------------------------

class Program:
    """Assembled words from address 0, with labels as byte addresses."""

    def __init__(self, words, symbols):
        self.words = words
        self.symbols = symbols

    def word_address(self, label):
        return self.symbols[label] // 4


def _operands(text):
    return [part.strip() for part in text.split(",")] if text else []


def _parse(lines, symbols):
    """First pass: labels, constants and instruction sizes."""
    items = []
    address = 0
    for text, where in lines:
        while True:
            match = re.match(r"^(\w+):\s*(.*)$", text)
            if not match:
                break
            if match.group(1) in symbols:
                raise AssemblyError("%s: label '%s' defined twice" % (where, match.group(1)))
            symbols[match.group(1)] = address
            text = match.group(2)
        if not text:
            continue
        parts = text.split(None, 1)
        mnemonic = parts[0].lower()
        operands = _operands(parts[1] if len(parts) > 1 else "")
        if mnemonic == ".equ":
            symbols[operands[0]] = evaluate(operands[1], symbols, where)
            continue
        if mnemonic == ".org":
            target = evaluate(operands[0], symbols, where)
            if target < address:
                raise AssemblyError("%s: .org moves backwards" % where)
            items.append((".fill", [(target - address) // 4], where, address))
            address = target
            continue
        if mnemonic == ".word":
            items.append((".word", operands, where, address))
            address += 4 * len(operands)
            continue
        if mnemonic not in INSTRUCTIONS and mnemonic not in PSEUDO:
            raise AssemblyError("%s: unknown instruction '%s'" % (where, mnemonic))
        size = 1
        if mnemonic == "li":
            size = _li_size(evaluate(operands[1], symbols, where))
        items.append((mnemonic, operands, where, address))
        address += 4 * size
    return items


def _encode(mnemonic, operands, where, address, symbols):
    if mnemonic == "nop":
        return _encode("addi", ["zero", "zero", "0"], where, address, symbols)
    if mnemonic == "mv":
        return _encode("addi", [operands[0], operands[1], "0"], where, address, symbols)
    if mnemonic == "j":
        return _encode("jal", ["zero", operands[0]], where, address, symbols)
    if mnemonic == "ret":
        return _encode("jalr", ["zero", "ra", "0"], where, address, symbols)
    if mnemonic == "li":
        value = evaluate(operands[1], symbols, where) & 0xFFFFFFFF
        signed = value - (1 << 32) if value & 0x80000000 else value
        if -2048 <= signed <= 2047:
            return _encode("addi", [operands[0], "zero", str(signed)], where, address, symbols)
        high, low = _split_li(value)
        words = _encode("lui", [operands[0], str(high)], where, address, symbols)
        if low:
            words += _encode("addi", [operands[0], operands[0], str(low)], where, address + 4, symbols)
        return words

    form, opcode, funct3, funct7 = INSTRUCTIONS[mnemonic]
    if form == "N":
        if mnemonic == "ebreak":
            return [0x00100073]
        if mnemonic == "fence":
            return [0x0FF0000F]
        return [0x00000073]
    if form == "U":
        rd = _register(operands[0], where)
        immediate = evaluate(operands[1], symbols, where) & 0xFFFFF
        return [immediate << 12 | rd << 7 | opcode]
    if form == "J":
        if len(operands) == 1:
            operands = ["ra"] + operands
        rd = _register(operands[0], where)
        offset = _signed(evaluate(operands[1], symbols, where) - address, 21, where)
        immediate = ((offset >> 20 & 1) << 31 | (offset >> 1 & 0x3FF) << 21
                     | (offset >> 11 & 1) << 20 | (offset >> 12 & 0xFF) << 12)
        return [immediate | rd << 7 | opcode]
    if form == "B":
        rs1 = _register(operands[0], where)
        rs2 = _register(operands[1], where)
        offset = _signed(evaluate(operands[2], symbols, where) - address, 13, where)
        immediate = ((offset >> 12 & 1) << 31 | (offset >> 5 & 0x3F) << 25
                     | (offset >> 1 & 0xF) << 8 | (offset >> 11 & 1) << 7)
        return [immediate | rs2 << 20 | rs1 << 15 | funct3 << 12 | opcode]
    if form in ("L", "S") or (mnemonic == "jalr" and "(" in operands[-1]):
        match = re.match(r"^(.*)\((\w+)\)$", operands[1])
        if not match:
            raise AssemblyError("%s: expected offset(register)" % where)
        offset = _signed(evaluate(match.group(1) or "0", symbols, where), 12, where)
        base = _register(match.group(2), where)
        register = _register(operands[0], where)
        if form == "S":
            return [(offset >> 5) << 25 | register << 20 | base << 15 | funct3 << 12
                    | (offset & 0x1F) << 7 | opcode]
        return [offset << 20 | base << 15 | funct3 << 12 | register << 7 | opcode]
    if form == "I":
        rd = _register(operands[0], where)
        rs1 = _register(operands[1], where)
        immediate = _signed(evaluate(operands[2], symbols, where), 12, where)
        return [immediate << 20 | rs1 << 15 | funct3 << 12 | rd << 7 | opcode]
    if form == "SH":
        rd = _register(operands[0], where)
        rs1 = _register(operands[1], where)
        shift = evaluate(operands[2], symbols, where)
        if not 0 <= shift < 32:
            raise AssemblyError("%s: shift out of range" % where)
        return [funct7 << 25 | shift << 20 | rs1 << 15 | funct3 << 12 | rd << 7 | opcode]
    rd = _register(operands[0], where)
    rs1 = _register(operands[1], where)
    rs2 = _register(operands[2], where)
    return [funct7 << 25 | rs2 << 20 | rs1 << 15 | funct3 << 12 | rd << 7 | opcode]


def assemble_lines(lines, symbols=None):
    symbols = dict(symbols or {})
    items = _parse(lines, symbols)
    words = []
    for mnemonic, operands, where, address in items:
        if len(words) != address // 4:
            raise AssemblyError("%s: address drift" % where)
        if mnemonic == ".fill":
            words += [0] * operands[0]
        elif mnemonic == ".word":
            words += [evaluate(value, symbols, where) & 0xFFFFFFFF for value in operands]
        else:
            words += _encode(mnemonic, operands, where, address, symbols)
    return Program(words, symbols)


def assemble(paths, symbols=None):
    seen = set()
    lines = []
    for path in paths:
        lines += read_source(path, seen)
    return assemble_lines(lines, symbols)
