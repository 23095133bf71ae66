# Solver model

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import solver_program as prog  # noqa: E402

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
SINGULAR_DROP = 20


# Number format

def pack(sign, exponent, magnitude):
    if magnitude == 0:
        return 0
    assert magnitude >> 31 == 1
    return (sign << 63) | ((exponent & 0xFFFF) << 32) | magnitude


def unpack(word):
    magnitude = word & MASK32
    exponent = (word >> 32) & 0xFFFF
    if exponent & 0x8000:
        exponent -= 0x10000
    sign = (word >> 63) & 1
    return sign, exponent, magnitude


def normalize(total, exponent, sign):
    if total == 0:
        return 0
    top_bit = total.bit_length() - 1
    if top_bit >= 31:
        magnitude = total >> (top_bit - 31)
    else:
        magnitude = total << (31 - top_bit)
    return pack(sign, exponent + top_bit - 31, magnitude)


def to_value(word):
    sign, exponent, magnitude = unpack(word)
    value = magnitude * 2.0 ** exponent
    return -value if sign else value


# Operations

def fma(a, b, c, negate):
    sa, ea, ma = unpack(a)
    sb, eb, mb = unpack(b)
    sc, ec, mc = unpack(c)
    if ma == 0 or mb == 0:
        return c
    product = ma * mb
    ep = ea + eb
    sp = sa ^ sb ^ negate
    if mc == 0:
        return normalize(product, ep, sp)
    addend = mc << 32
    ea2 = ec - 32
    if ep >= ea2:
        big, big_sign, small, small_sign, exponent = product, sp, addend >> (ep - ea2), sc, ep
    else:
        big, big_sign, small, small_sign, exponent = addend, sc, product >> (ea2 - ep), sp, ea2
    if big_sign == small_sign:
        return normalize(big + small, exponent, big_sign)
    difference = big - small
    if difference >= 0:
        return normalize(difference, exponent, big_sign)
    return normalize(-difference, exponent, small_sign)


def div(a, b):
    sa, ea, ma = unpack(a)
    sb, eb, mb = unpack(b)
    if ma == 0 or mb == 0:
        return 0
    quotient = (ma << 32) // mb
    if quotient >> 32:
        return pack(sa ^ sb, ea - eb - 31, quotient >> 1)
    return pack(sa ^ sb, ea - eb - 32, quotient)


def itof(value):
    value &= MASK64
    if value >> 63:
        return normalize((1 << 64) - value, 0, 1)
    return normalize(value, 0, 0)


def ftox(a, frac, width):
    sign, exponent, magnitude = unpack(a)
    if magnitude == 0:
        return 0
    shift = exponent + frac
    if shift >= 0:
        whole = magnitude << shift
        sticky = 0
    else:
        whole = magnitude >> -shift
        sticky = 1 if magnitude & ((1 << -shift) - 1) else 0
    value = -(whole + sticky) if sign else whole
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    value = max(low, min(high, value))
    return value & MASK64


def ftoi(a):
    sign, exponent, magnitude = unpack(a)
    if magnitude == 0:
        return 0
    biased = exponent + 31 + 127
    if biased <= 0:
        return 0
    if biased >= 255:
        return (sign << 31) | 0x7F800000
    return (sign << 31) | (biased << 23) | ((magnitude >> 8) & 0x7FFFFF)


def ieee_to_float(word):
    biased = (word >> 23) & 0xFF
    if biased == 0:
        return 0
    magnitude = (1 << 31) | ((word & 0x7FFFFF) << 8)
    return pack((word >> 31) & 1, biased - 127 - 31, magnitude)


def singular(pivot, reference):
    sp, ep, mp = unpack(pivot)
    sr, er, mr = unpack(reference)
    return mp == 0 or sp == 1 or er - ep > SINGULAR_DROP


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Microprogram interpreter

class Machine:
    def __init__(self):
        self.ram = [0] * 256
        self.pc = prog.LABELS["reset"]
        self.bank = 0
        self.intake_set = 0
        self.frame_set = 0
        self.open_pending = False
        self.in_frame = False
        self.pass1_flag = False
        self.pass2_flag = False
        self.pass1_count = 0
        self.pass2_count = 0
        self.second = False
        self.singular = False
        self.pass2_fallback = False
        self.failed = False
        self.st_fallback = False
        self.st_solve_failed = False
        self.coef_pending = False
        self.coef_set = 0
        self.coef_update = False
        self.passes_busy = False
        self.cfg = [None, None]
        self.motion = [0] * 8
        self.log = []

    def address(self, a):
        if a >> 6 == 0:
            return (self.bank << 6) | a
        return a

    def read(self, a):
        return self.ram[self.address(a)]

    def write(self, a, value):
        self.ram[self.address(a)] = value & MASK64

    def icfg(self):
        return self.cfg[self.intake_set]

    def condition(self, code):
        cfg = self.icfg()
        select = code & 15
        if select == prog.CC_ALWAYS:
            value = True
        elif select == prog.CC_OPEN:
            value = self.open_pending and not self.in_frame and not self.coef_pending
        elif select == prog.CC_PASS1:
            value = self.pass1_flag
        elif select == prog.CC_PASS2:
            value = self.pass2_flag
        elif select == prog.CC_SEND:
            value = self.coef_pending and not self.passes_busy
        elif select == prog.CC_COUNT:
            if self.second:
                value = self.pass2_count >= 4
            else:
                value = self.pass1_count >= max(cfg["min_vectors"], 4)
        elif select == prog.CC_SINGULAR:
            value = self.singular
        elif select == prog.CC_SECOND:
            value = self.second
        elif select == prog.CC_LOAD_MAP:
            value = bool(cfg["load_map"])
        else:
            raise ValueError("condition %d" % code)
        return value != bool(code & prog.CC_NOT)

    def signal(self, bits):
        cfg = self.icfg()
        if bits & prog.SIG_OPEN:
            self.open_pending = False
            self.intake_set = self.frame_set
            self.in_frame = True
            self.bank = self.frame_set
        if bits & prog.SIG_TAKE1:
            self.pass1_flag = False
            self.second = False
            self.singular = False
            self.bank = self.intake_set
        if bits & prog.SIG_TAKE2:
            self.pass2_flag = False
            self.second = True
            self.singular = False
            self.bank = 2
        if bits & prog.SIG_INTAKE_OPEN:
            self.log.append(("intake_open", self.intake_set))
        if bits & prog.SIG_PASS2_START:
            self.pass2_fallback = bool(bits & prog.SIG_FALLBACK)
            self.log.append(("pass2_start", int(self.pass2_fallback)))
        if bits & prog.SIG_SOLVED:
            self.failed = bool(bits & prog.SIG_FAILED)
            self.st_fallback = self.pass2_fallback
            self.st_solve_failed = self.failed
            if self.failed:
                self.log.append(("solve_failed",))
        if bits & prog.SIG_BANK:
            self.bank = self.intake_set
        if bits & prog.SIG_MAPPED:
            self.coef_pending = True
            self.coef_set = self.intake_set
            self.coef_update = bool(cfg["update_en"]) and not self.failed
            self.in_frame = False
        if bits & prog.SIG_SEND:
            self.bank = self.coef_set
        if bits & prog.SIG_PASSES_START:
            self.coef_pending = False
            self.passes_busy = True
            self.log.append(("passes_start", self.coef_set, int(self.coef_update)))

    def step(self):
        op, a, b, d = prog.decode(prog.PROGRAM[self.pc])
        self.pc += 1
        if op == prog.OP_BR:
            if self.condition(a):
                self.pc = (b << 8) | d
        elif op == prog.OP_SIG:
            self.signal((a << 8) | b)
        elif op == prog.OP_FMA:
            self.write(d, fma(self.read(a), self.read(b), self.read(d), 0))
        elif op == prog.OP_FMS:
            self.write(d, fma(self.read(a), self.read(b), self.read(d), 1))
        elif op == prog.OP_MUL:
            self.write(d, fma(self.read(a), self.read(b), 0, 0))
        elif op == prog.OP_DIV:
            self.write(d, div(self.read(a), self.read(b)))
        elif op == prog.OP_ITOF:
            self.write(d, itof(self.read(a)))
        elif op == prog.OP_ITOFI:
            cfg = self.icfg()
            if b == prog.IMM_HALF_WIDTH:
                value = 64 * cfg["width_units"]
            elif b == prog.IMM_HALF_HEIGHT:
                value = 16 * cfg["height_units"]
            else:
                value = signed(b, 7)
            self.write(d, itof(value))
        elif op == prog.OP_FTOX:
            width = 40 if b & prog.FIX_WIDE else 32
            self.write(d, ftox(self.read(a), b & 0x3F, width))
        elif op == prog.OP_FTOI:
            self.write(d, ftoi(self.read(a)))
        elif op == prog.OP_IMAP:
            self.write(d, ieee_to_float(self.icfg()["map"][b & 15] & MASK32))
        elif op == prog.OP_TEST:
            if singular(self.read(a), self.read(b)):
                self.singular = True
        elif op == prog.OP_CLR:
            for i in range(a):
                self.write(d + i, 0)
        elif op == prog.OP_PRED:
            values = [self.read(a + i) & MASK32 for i in range(8)]
            self.log.append(("pred", values))
        elif op == prog.OP_COEF:
            values = [self.read(a + i) & ((1 << 40) - 1) for i in range(18)]
            self.log.append(("coef", values))
        elif op == prog.OP_MOTION:
            self.motion = [self.read(a + i) & MASK32 for i in range(8)]
            self.log.append(("motion", list(self.motion)))

    def idle(self):
        if self.pc != prog.LABELS["idle"]:
            return False
        return not (self.condition(prog.CC_OPEN) or self.pass1_flag or self.pass2_flag
                    or self.condition(prog.CC_SEND))

    def run(self, limit=100000):
        self.log = []
        for _ in range(limit):
            if self.idle():
                return self.log
            self.step()
        raise RuntimeError("microprogram did not return to idle")


# Reference model interface

def _config(cfg):
    full = {"width_units": 15, "height_units": 34, "min_vectors": 0, "load_map": False,
            "map": [0] * 9, "update_en": True}
    full.update(cfg)
    return full


def reset_state():
    machine = Machine()
    machine.run()
    machine.next_set = 0
    return machine


def frame_start(state, cfg):
    state.frame_set = state.next_set
    state.next_set ^= 1
    state.cfg[state.frame_set] = _config(cfg)
    state.open_pending = True
    state.run()


def prediction(state):
    return [signed(state.ram[prog.P_BASE + i], 32) for i in range(8)]


def _load_sums(state, base, sums):
    assert len(sums) == prog.SUMS_WORDS
    for i, value in enumerate(sums):
        state.ram[base + i] = value & MASK64


def _find(log, kind):
    for entry in log:
        if entry[0] == kind:
            return entry
    return None


def solve_first(state, sums1, cfg):
    state.cfg[state.intake_set] = _config(cfg)
    _load_sums(state, 64 * state.intake_set, sums1)
    state.pass1_count = sums1[5] & 0xFFFF
    state.pass1_flag = True
    log = state.run()
    start = _find(log, "pass2_start")
    fallback = bool(start[1])
    if fallback:
        return {"fallback": True, "p1": None}
    pred = _find(log, "pred")[1]
    return {"fallback": False, "p1": [signed(v, 32) for v in pred]}


def solve_second(state, sums2, cfg, fallback):
    state.cfg[state.intake_set] = _config(cfg)
    state.pass2_fallback = bool(fallback)
    _load_sums(state, prog.PASS2_SUMS, sums2)
    state.pass2_count = sums2[5] & 0xFFFF
    state.pass2_flag = True
    state.passes_busy = False
    log = state.run()
    state.passes_busy = False
    coef = _find(log, "coef")[1]
    start = _find(log, "passes_start")
    return {
        "failed": state.st_solve_failed,
        "fallback": state.st_fallback,
        "coef_fwd": [signed(v, 40) for v in coef[:9]],
        "coef_inv": [signed(v, 40) for v in coef[9:]],
        "motion": list(state.motion),
        "update": bool(start[2]),
    }


def operations():
    return prog.operations()
