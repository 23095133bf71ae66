#!/usr/bin/env python3
# Solver microprogram and ROM generator

import os
import sys

# Operation codes
OP_BR = 0
OP_SIG = 1
OP_FMA = 2
OP_FMS = 3
OP_MUL = 4
OP_DIV = 5
OP_ITOF = 6
OP_ITOFI = 7
OP_FTOX = 8
OP_FTOI = 9
OP_IMAP = 10
OP_TEST = 11
OP_CLR = 12
OP_PRED = 13
OP_COEF = 14
OP_MOTION = 15

OP_NAMES = ["BR", "SIG", "FMA", "FMS", "MUL", "DIV", "ITOF", "ITOFI",
            "FTOX", "FTOI", "IMAP", "TEST", "CLR", "PRED", "COEF", "MOTION"]

# Branch conditions, bit 4 of the condition field inverts
CC_ALWAYS = 0
CC_OPEN = 1
CC_PASS1 = 2
CC_PASS2 = 3
CC_SEND = 4
CC_COUNT = 5
CC_SINGULAR = 6
CC_SECOND = 7
CC_LOAD_MAP = 8
CC_NOT = 16

# Signal bits
SIG_OPEN = 1 << 0
SIG_TAKE1 = 1 << 1
SIG_TAKE2 = 1 << 2
SIG_INTAKE_OPEN = 1 << 3
SIG_PASS2_START = 1 << 4
SIG_FALLBACK = 1 << 5
SIG_SOLVED = 1 << 6
SIG_FAILED = 1 << 7
SIG_MAPPED = 1 << 8
SIG_BANK = 1 << 9
SIG_SEND = 1 << 10
SIG_PASSES_START = 1 << 11

# Immediate selectors of ITOFI above the small integers
IMM_HALF_WIDTH = 0x80
IMM_HALF_HEIGHT = 0x81

# Fixed-point formats of FTOX: fraction bits, and bit 6 for a 40-bit result
FIX_WIDE = 0x40

# Sums words and the per-set area (relative addresses, mapped through the bank)
SUMS_WORDS = 29
COEF_BASE = 32

# Global area
PASS2_SUMS = 128
M_BASE = 192
P_BASE = 201
TEMP_BASE = 209

TEMP_NAMES = [
    "ONE", "FOUR", "QUARTER", "CX", "CY", "RN",
    "D0", "D1", "D2", "D6", "D7",
    "R0", "R1", "R2", "R6", "R7",
    "K8", "T0", "T1", "T2",
    "ADJ0", "ADJ1", "ADJ2", "ADJ3", "ADJ4", "ADJ5", "ADJ6", "ADJ7", "ADJ8",
    "MOT0", "MOT1", "MOT2", "MOT3", "MOT4", "MOT5", "MOT6", "MOT7",
]
TEMP = {name: TEMP_BASE + i for i, name in enumerate(TEMP_NAMES)}
assert TEMP_BASE + len(TEMP_NAMES) <= 256

# Normal equations: upper triangle of A and the right side, as sums words
A_WORD = {
    (0, 0): 0, (0, 1): 1, (0, 2): 2, (0, 6): 6, (0, 7): 7,
    (1, 1): 3, (1, 2): 4, (1, 6): 8, (1, 7): 9,
    (2, 2): 5, (2, 6): 10, (2, 7): 11,
    (3, 3): 0, (3, 4): 1, (3, 5): 2, (3, 6): 12, (3, 7): 13,
    (4, 4): 3, (4, 5): 4, (4, 6): 14, (4, 7): 15,
    (5, 5): 5, (5, 6): 16, (5, 7): 17,
    (6, 6): 18, (6, 7): 19, (7, 7): 20,
}
B_WORD = [21, 22, 23, 24, 25, 26, 27, 28]

# Coefficient formats of the mapper (fraction bits, wide)
COEF_FORMAT = [(20, 0), (20, 0), (20, 1), (20, 0), (20, 0), (20, 1),
               (36, 0), (36, 0), (36, 1)]
P_FORMAT = [16, 16, 16, 16, 16, 16, 32, 32]

ROM_DEPTH = 512


def encode(op, a=0, b=0, d=0):
    return (op << 24) | ((a & 0xFF) << 16) | ((b & 0xFF) << 8) | (d & 0xFF)


def decode(word):
    return (word >> 24) & 0xF, (word >> 16) & 0xFF, (word >> 8) & 0xFF, word & 0xFF


class Assembler:
    def __init__(self):
        self.code = []
        self.labels = {}
        self.fixups = []

    def label(self, name):
        assert name not in self.labels
        self.labels[name] = len(self.code)

    def emit(self, op, a=0, b=0, d=0):
        self.code.append([op, a, b, d])

    def br(self, cond, target):
        self.fixups.append((len(self.code), target))
        self.emit(OP_BR, cond, 0, 0)

    def sig(self, bits):
        self.emit(OP_SIG, bits >> 8, bits & 0xFF, 0)

    def fma(self, d, a, b):
        self.emit(OP_FMA, a, b, d)

    def fms(self, d, a, b):
        self.emit(OP_FMS, a, b, d)

    def mul(self, d, a, b):
        self.emit(OP_MUL, a, b, d)

    def div(self, d, a, b):
        self.emit(OP_DIV, a, b, d)

    def itof(self, d, a):
        self.emit(OP_ITOF, a, 0, d)

    def itofi(self, d, imm):
        self.emit(OP_ITOFI, 0, imm, d)

    def ftox(self, d, a, frac, wide):
        self.emit(OP_FTOX, a, frac | (FIX_WIDE if wide else 0), d)

    def ftoi(self, d, a):
        self.emit(OP_FTOI, a, 0, d)

    def imap(self, d, index):
        self.emit(OP_IMAP, 0, index, d)

    def test(self, pivot, reference):
        self.emit(OP_TEST, pivot, reference, 0)

    def clr(self, d, count):
        self.emit(OP_CLR, count, 0, d)

    def block(self, op, base):
        self.emit(op, base, 0, 0)

    def link(self):
        for index, target in self.fixups:
            address = self.labels[target]
            self.code[index][2] = address >> 8
            self.code[index][3] = address & 0xFF
        return [encode(*fields) for fields in self.code]


def elimination(asm):
    t = TEMP
    diag = {0: t["D0"], 1: t["D1"], 2: t["D2"], 6: t["D6"], 7: t["D7"]}
    recip = {0: t["R0"], 1: t["R1"], 2: t["R2"], 6: t["R6"], 7: t["R7"]}

    # Keep the diagonal sums for the singular test
    for j, register in diag.items():
        asm.itof(register, A_WORD[(j, j)])

    # Convert the sums in place
    for word in range(SUMS_WORDS):
        asm.itof(word, word)
    asm.itofi(t["ONE"], 1)

    def a(i, k):
        return A_WORD.get((min(i, k), max(i, k)))

    # Eliminate column by column; rows 3 to 5 repeat the factor of rows 0 to 2
    for j in range(8):
        repeated = 3 <= j <= 5
        if repeated:
            pivot_reciprocal = recip[j - 3]
        else:
            asm.test(a(j, j), diag[j])
            asm.div(recip[j], t["ONE"], a(j, j))
            pivot_reciprocal = recip[j]
        for i in range(j + 1, 8):
            if a(j, i) is None:
                continue
            in_block = repeated and i <= 5
            if not in_block:
                asm.mul(t["T0"], a(j, i), pivot_reciprocal)
                factor = t["T0"]
            else:
                factor = a(j, i)
            for k in range(i, 8):
                if a(j, k) is None:
                    continue
                if in_block and k <= 5:
                    continue
                assert a(i, k) is not None
                asm.fms(a(i, k), factor, a(j, k))
            asm.fms(B_WORD[i], factor, B_WORD[j])
            if not in_block:
                asm.mul(a(j, i), factor, t["ONE"])

    # Substitute back; b becomes h
    for j in range(7, -1, -1):
        r = recip[j - 3] if 3 <= j <= 5 else recip[j]
        asm.mul(B_WORD[j], B_WORD[j], r)
        for i in range(j + 1, 8):
            if a(j, i) is None:
                continue
            asm.fms(B_WORD[j], a(j, i), B_WORD[i])


def composition(asm):
    t = TEMP
    h = B_WORD
    m = [M_BASE + i for i in range(9)]

    # Scale rows 0 and 1 from quarter samples to samples
    asm.itofi(t["FOUR"], 4)
    asm.div(t["QUARTER"], t["ONE"], t["FOUR"])
    for i in range(6):
        asm.mul(h[i], h[i], t["QUARTER"])

    # Move the origin to the frame corner
    asm.itofi(t["CX"], IMM_HALF_WIDTH)
    asm.itofi(t["CY"], IMM_HALF_HEIGHT)
    asm.fma(h[0], t["CX"], h[6])
    asm.fma(h[1], t["CX"], h[7])
    asm.fma(h[2], t["CX"], t["ONE"])
    asm.fma(h[3], t["CY"], h[6])
    asm.fma(h[4], t["CY"], h[7])
    asm.fma(h[5], t["CY"], t["ONE"])
    asm.fms(h[2], t["CX"], h[0])
    asm.fms(h[2], t["CY"], h[1])
    asm.fms(h[5], t["CX"], h[3])
    asm.fms(h[5], t["CY"], h[4])
    asm.itofi(t["K8"], 1)
    asm.fms(t["K8"], t["CX"], h[6])
    asm.fms(t["K8"], t["CY"], h[7])
    k = [h[0], h[1], h[2], h[3], h[4], h[5], h[6], h[7], t["K8"]]

    # Multiply the previous mapping by the frame's motion
    rows = [t["T0"], t["T1"], t["T2"]]
    for r in range(3):
        for c in range(3):
            asm.mul(rows[c], m[3 * r], k[c])
            asm.fma(rows[c], m[3 * r + 1], k[3 + c])
            asm.fma(rows[c], m[3 * r + 2], k[6 + c])
        for c in range(3):
            asm.mul(m[3 * r + c], rows[c], t["ONE"])


def mapping(asm):
    t = TEMP
    m = [M_BASE + i for i in range(9)]
    adj = [t["ADJ%d" % i] for i in range(9)]

    # Normalize M so that M[2][2] is one
    asm.itofi(t["ONE"], 1)
    asm.div(t["RN"], t["ONE"], m[8])
    for i in range(8):
        asm.mul(m[i], m[i], t["RN"])
    asm.itofi(m[8], 1)

    # Invert by the adjugate
    terms = [(4, 8, 5, 7), (2, 7, 1, 8), (1, 5, 2, 4),
             (5, 6, 3, 8), (0, 8, 2, 6), (2, 3, 0, 5),
             (3, 7, 4, 6), (1, 6, 0, 7), (0, 4, 1, 3)]
    for i, (p, q, r, s) in enumerate(terms):
        asm.mul(adj[i], m[p], m[q])
        asm.fms(adj[i], m[r], m[s])
    asm.div(t["RN"], t["ONE"], adj[8])
    for i in range(8):
        asm.mul(adj[i], adj[i], t["RN"])
    asm.itofi(adj[8], 1)

    # Convert both mappings to the mapper's formats
    for i in range(9):
        frac, wide = COEF_FORMAT[i]
        asm.ftox(COEF_BASE + i, m[i], frac, wide)
    for i in range(9):
        frac, wide = COEF_FORMAT[i]
        asm.ftox(COEF_BASE + 9 + i, adj[i], frac, wide)


def build():
    asm = Assembler()
    m = [M_BASE + i for i in range(9)]
    p = [P_BASE + i for i in range(8)]
    h = B_WORD

    # Reset: identity mapping, prediction of no motion
    asm.label("reset")
    asm.clr(M_BASE, 17)
    for i in (0, 4, 8):
        asm.itofi(m[i], 1)
    for i in (0, 4):
        asm.itofi(p[i], 4)
        asm.ftox(p[i], p[i], P_FORMAT[i], 0)

    # Poll events
    asm.label("idle")
    asm.br(CC_OPEN, "open")
    asm.br(CC_PASS1, "solve1")
    asm.br(CC_PASS2, "solve2")
    asm.br(CC_SEND, "send")
    asm.br(CC_ALWAYS, "idle")

    # Open a frame for intake
    asm.label("open")
    asm.sig(SIG_OPEN)
    asm.clr(0, SUMS_WORDS)
    asm.clr(PASS2_SUMS, SUMS_WORDS)
    asm.br(CC_LOAD_MAP | CC_NOT, "open_pred")
    for i in range(9):
        asm.imap(m[i], i)
    asm.label("open_pred")
    asm.block(OP_PRED, P_BASE)
    asm.sig(SIG_INTAKE_OPEN)
    asm.br(CC_ALWAYS, "idle")

    # First solve
    asm.label("solve1")
    asm.sig(SIG_TAKE1)
    asm.br(CC_COUNT | CC_NOT, "fail1")
    asm.br(CC_ALWAYS, "elim")

    # Second solve
    asm.label("solve2")
    asm.sig(SIG_TAKE2)
    asm.br(CC_COUNT | CC_NOT, "fail2")

    # Elimination used by both solves
    asm.label("elim")
    elimination(asm)
    asm.br(CC_SINGULAR, "fail")
    asm.br(CC_SECOND, "ok2")

    # Load the first solution as the prediction of pass 2
    for i in range(8):
        asm.ftox(h[i], h[i], P_FORMAT[i], 0)
    asm.block(OP_PRED, h[0])
    asm.sig(SIG_PASS2_START)
    asm.br(CC_ALWAYS, "idle")

    asm.label("fail")
    asm.br(CC_SECOND, "fail2")
    asm.label("fail1")
    asm.sig(SIG_PASS2_START | SIG_FALLBACK)
    asm.br(CC_ALWAYS, "idle")

    # Second solution: motion, next prediction, new mapping
    asm.label("ok2")
    for i in range(8):
        asm.ftoi(TEMP["MOT%d" % i], h[i])
    asm.block(OP_MOTION, TEMP["MOT0"])
    asm.sig(SIG_SOLVED)
    for i in range(8):
        asm.ftox(p[i], h[i], P_FORMAT[i], 0)
    composition(asm)
    asm.br(CC_ALWAYS, "map")

    asm.label("fail2")
    asm.sig(SIG_SOLVED | SIG_FAILED)

    # Coefficients of M and M' into the set's area
    asm.label("map")
    asm.sig(SIG_BANK)
    mapping(asm)
    asm.sig(SIG_MAPPED)
    asm.br(CC_ALWAYS, "idle")

    # Start the passes of a mapped frame
    asm.label("send")
    asm.sig(SIG_SEND)
    asm.block(OP_COEF, COEF_BASE)
    asm.sig(SIG_PASSES_START)
    asm.br(CC_ALWAYS, "idle")

    words = asm.link()
    assert len(words) <= ROM_DEPTH
    return words, dict(asm.labels)


PROGRAM, LABELS = build()


def operations():
    """Return the microprogram as a list of (address, name, a, b, d)."""
    listing = []
    for address, word in enumerate(PROGRAM):
        op, a, b, d = decode(word)
        listing.append((address, OP_NAMES[op], a, b, d))
    return listing


def rom_verilog():
    width = len(PROGRAM).bit_length()
    lines = [
        "// Generated by model/solver_program.py from the solver microprogram; do not edit",
        "",
        "module bgs_solver_rom (",
        "  input  wire [8:0]  addr,",
        "  output reg  [27:0] data",
        ");",
        "",
        "  always @(*) begin",
        "    case (addr)",
    ]
    for address, word in enumerate(PROGRAM):
        lines.append("      9'd%d: data = 28'h%07x;" % (address, word))
    lines += [
        "      default: data = 28'h0000000;",
        "    endcase",
        "  end",
        "",
        "endmodule",
        "",
    ]
    assert width <= 9
    return "\n".join(lines)


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    path = os.path.join(root, "rtl", "bgs_solver_rom.v")
    if len(sys.argv) > 1 and sys.argv[1] == "--list":
        for address, name, a, b, d in operations():
            print("%3d  %-6s %3d %3d %3d" % (address, name, a, b, d))
        return
    with open(path, "w") as handle:
        handle.write(rom_verilog())
    print("wrote %s, %d words" % (path, len(PROGRAM)))


if __name__ == "__main__":
    main()
