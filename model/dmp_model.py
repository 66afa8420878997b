# Hoorn-DMP reference model

import argparse
import math
import os
import random
import sys
from collections import deque
from dataclasses import dataclass, field

SYMBOLS = 14
CARRIERS = 4
WINDOW_PRGS = 16
WORD_LLRS = 16
ORDERS = (2, 4, 6, 8)
NORMS = {2: 2, 4: 10, 6: 42, 8: 170}
THRESHOLDS = {4: 1295, 6: 632, 8: 314}
POSITION_LIMIT = 1 << 20

BANK_CONTROL = 0x001
STATUS = 0x002
CONTEXT_BASE = 0x100


class ModelError(Exception):
    pass


# Fixed-point helpers

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def round_half_up(value, shift):
    return (value + (1 << (shift - 1))) >> shift


# Arithmetic of the specification

def rotate(weight, correction):
    wi, wq = weight
    cos, sin = correction
    return (saturate(round_half_up(wi * cos - wq * sin, 11), 12),
            saturate(round_half_up(wi * sin + wq * cos, 11), 12))


def combine(w0, w1, x0, x1, stats=None):
    acc_i = w0[0] * x0[0] - w0[1] * x0[1] + w1[0] * x1[0] - w1[1] * x1[1]
    acc_q = w0[0] * x0[1] + w0[1] * x0[0] + w1[0] * x1[1] + w1[1] * x1[0]
    rounded = (round_half_up(acc_i, 10), round_half_up(acc_q, 10))
    y = (saturate(rounded[0], 12), saturate(rounded[1], 12))
    if stats is not None and y != rounded:
        stats["y_saturated"] += 1
    return y


def soft_values(z, t, order):
    levels = order // 2
    values = [z]
    for level in range(1, levels):
        values.append((t << (levels - level)) - abs(values[-1]))
    return values


def demap(y, scale, order, stats=None):
    t = THRESHOLDS.get(order, 0) * scale
    soft_i = soft_values(4 * y[0] * scale, t, order)
    soft_q = soft_values(4 * y[1] * scale, t, order)
    llrs = []
    for level in range(order // 2):
        for value in (soft_i[level], soft_q[level]):
            rounded = round_half_up(value, 18)
            llr = saturate(rounded, 8)
            if stats is not None and llr != rounded:
                stats["llr_saturated"] += 1
            llrs.append(llr)
    return llrs


# Field packing

def pack_re(x0, x1):
    value = 0
    for shift, part in enumerate((x0[0], x0[1], x1[0], x1[1])):
        value |= (part & 0x3FF) << (10 * shift)
    return value


def unpack_re(value):
    parts = [to_signed(value >> (10 * shift), 10) for shift in range(4)]
    return (parts[0], parts[1]), (parts[2], parts[3])


def pack_tag(carrier, symbol, trp, prg):
    return (carrier << 13) | (symbol << 9) | (trp << 8) | (prg & 0xFF)


def pack_weight(w0, w1, scale):
    value = 0
    for shift, part in enumerate((w0[0], w0[1], w1[0], w1[1])):
        value |= (part & 0xFFF) << (12 * shift)
    return value | ((scale & 0xFFFF) << 48)


def unpack_weight(value):
    parts = [to_signed(value >> (12 * shift), 12) for shift in range(4)]
    return (parts[0], parts[1]), (parts[2], parts[3]), (value >> 48) & 0xFFFF


def pack_phase(cos, sin):
    return (cos & 0xFFF) | ((sin & 0xFFF) << 12)


def unpack_phase(value):
    return to_signed(value, 12), to_signed(value >> 12, 12)


# Carrier context

@dataclass
class CarrierConfig:
    active: bool = False
    scheme_b: bool = False
    modulation: int = 0
    prg_4rb: bool = False
    ptrs_k4: bool = False
    first_prg: int = 0
    num_prg: int = 1
    first_rbs: int = 2
    last_rbs: int = 2
    ptrs_symbols: int = 0
    ptrs_offset: tuple = (0, 0)
    data_res: tuple = (0,) * SYMBOLS
    llr_count: tuple = (0, 0)
    weight_base: tuple = (0, 0)

    @property
    def order(self):
        return ORDERS[self.modulation]

    @property
    def prg_size(self):
        return 4 if self.prg_4rb else 2

    @property
    def occasions(self):
        return (0, 1) if self.scheme_b else (0,)

    def registers(self):
        mode = (int(self.active) | (int(self.scheme_b) << 1) | (self.modulation << 2)
                | (int(self.prg_4rb) << 4) | (int(self.ptrs_k4) << 5))
        prg = (self.first_prg | (self.num_prg << 8) | (self.first_rbs << 16)
               | (self.last_rbs << 20))
        ptrs = self.ptrs_symbols | (self.ptrs_offset[0] << 16) | (self.ptrs_offset[1] << 20)
        low = sum(self.data_res[s] << (4 * s) for s in range(8))
        high = sum(self.data_res[s] << (4 * (s - 8)) for s in range(8, SYMBOLS))
        base = self.weight_base[0] | (self.weight_base[1] << 8)
        return [mode, prg, ptrs, low, high, self.llr_count[0], self.llr_count[1], base]

    @classmethod
    def from_registers(cls, values):
        mode, prg, ptrs, low, high, count0, count1, base = values
        data = [(low >> (4 * s)) & 0xF for s in range(8)]
        data += [(high >> (4 * s)) & 0xF for s in range(SYMBOLS - 8)]
        return cls(active=bool(mode & 1), scheme_b=bool(mode & 2), modulation=(mode >> 2) & 3,
                   prg_4rb=bool(mode & 0x10), ptrs_k4=bool(mode & 0x20),
                   first_prg=prg & 0xFF, num_prg=(prg >> 8) & 0xFF,
                   first_rbs=(prg >> 16) & 7, last_rbs=(prg >> 20) & 7,
                   ptrs_symbols=ptrs & 0x3FFF, ptrs_offset=((ptrs >> 16) & 3, (ptrs >> 20) & 3),
                   data_res=tuple(data), llr_count=(count0 & 0xFFFFF, count1 & 0xFFFFF),
                   weight_base=(base & 0xFF, (base >> 8) & 0xFF))

    def check(self):
        if not self.active:
            return
        if not 1 <= self.num_prg <= 255 or (self.scheme_b and self.num_prg < 2):
            raise ModelError(f"PRG count {self.num_prg} out of range")
        for rbs in (self.first_rbs, self.last_rbs):
            if not 1 <= rbs <= self.prg_size:
                raise ModelError(f"first or last PRG of {rbs} RBs with {self.prg_size}-RB PRGs")
        if any(n != 0 and not 4 <= n <= 12 for n in self.data_res):
            raise ModelError(f"data REs per RB {self.data_res} out of range")
        if not any(self.data_res):
            raise ModelError("active carrier without data symbols")
        if self.ptrs_offset[0] >= self.ptrs_k or self.ptrs_offset[1] >= self.ptrs_k:
            raise ModelError(f"PT-RS offsets {self.ptrs_offset} not below K = {self.ptrs_k}")

    @property
    def ptrs_k(self):
        return 4 if self.ptrs_k4 else 2


def context_address(bank, carrier, register):
    return CONTEXT_BASE + 0x40 * bank + 0x10 * carrier + register


def prg_rbs(cfg, i):
    if i == 0:
        return cfg.first_rbs
    if i == cfg.num_prg - 1:
        return cfg.last_rbs
    return cfg.prg_size


def prg_ptrs(cfg, symbol):
    """PT-RS RE count of each PRG in a symbol, counted over each TRP's own RBs."""
    counts = [0] * cfg.num_prg
    if not (cfg.ptrs_symbols >> symbol) & 1:
        return counts
    rb_index = [0, 0]
    for i in range(cfg.num_prg):
        trp = i % 2
        for _ in range(prg_rbs(cfg, i)):
            if rb_index[trp] % cfg.ptrs_k == cfg.ptrs_offset[trp]:
                counts[i] += 1
            rb_index[trp] += 1
    return counts


def prg_data_res(cfg, symbol):
    per_rb = cfg.data_res[symbol]
    if per_rb == 0:
        return [0] * cfg.num_prg
    ptrs = prg_ptrs(cfg, symbol)
    return [prg_rbs(cfg, i) * per_rb - ptrs[i] for i in range(cfg.num_prg)]


# Slot plan

@dataclass
class PlannedPrg:
    carrier: int
    symbol: int
    index: int
    trp: int
    occasion: int
    count: int
    start: int
    window: int
    weight_address: int
    new_phase: bool


@dataclass
class PlannedRe:
    prg: PlannedPrg
    position: int
    tag: int
    carrier_final: bool = False


@dataclass
class PlannedWindow:
    carrier: int
    symbol: int
    index: int
    ranges: dict
    owned: dict = field(default_factory=dict)


@dataclass
class PlannedBeat:
    res: list
    last: bool

    @property
    def keep(self):
        return 3 if len(self.res) == 2 else 1


@dataclass
class SlotPlan:
    carriers: list
    prgs: list
    res: list
    beats: list
    windows: list
    totals: dict
    last_carrier: int
    phase_order: list


def plan_slot(carriers):
    for cfg in carriers:
        cfg.check()
    if not any(cfg.active for cfg in carriers):
        raise ModelError("slot without an active carrier")

    prgs, res, windows, phase_order = [], [], [], []
    positions = {}
    for c, cfg in enumerate(carriers):
        if cfg.active:
            for occasion in cfg.occasions:
                positions[(c, occasion)] = 0

    # walk symbols, carriers and windows in arrival order
    for symbol in range(SYMBOLS):
        for c, cfg in enumerate(carriers):
            if not cfg.active or cfg.data_res[symbol] == 0:
                continue
            counts = prg_data_res(cfg, symbol)
            order = cfg.order
            phase_taken = [False, False]
            for w in range((cfg.num_prg + WINDOW_PRGS - 1) // WINDOW_PRGS):
                members = range(WINDOW_PRGS * w, min(WINDOW_PRGS * (w + 1), cfg.num_prg))

                # place PRGs in frequency order
                starts = {}
                window_start = {o: positions[(c, o)] for o in cfg.occasions}
                for i in members:
                    occasion = i % 2 if cfg.scheme_b else 0
                    starts[i] = positions[(c, occasion)]
                    positions[(c, occasion)] += order * counts[i]
                window = PlannedWindow(c, symbol, w, {o: (window_start[o], positions[(c, o)])
                                                     for o in cfg.occasions})
                windows.append(window)

                # send even PRGs, then odd PRGs
                for trp in (0, 1):
                    for i in members:
                        if i % 2 != trp:
                            continue
                        prg = PlannedPrg(carrier=c, symbol=symbol, index=i, trp=trp,
                                         occasion=i % 2 if cfg.scheme_b else 0,
                                         count=counts[i], start=starts[i],
                                         window=len(windows) - 1,
                                         weight_address=(cfg.weight_base[trp] + i // 2) % 256,
                                         new_phase=not phase_taken[trp])
                        if prg.new_phase:
                            phase_taken[trp] = True
                            phase_order.append((trp, c, symbol))
                        prgs.append(prg)
                        tag = pack_tag(c, symbol, trp, cfg.first_prg + i)
                        for r in range(counts[i]):
                            res.append(PlannedRe(prg, starts[i] + order * r, tag))

    for key, total in positions.items():
        if total >= POSITION_LIMIT:
            raise ModelError(f"codeword {key} holds {total} LLRs")

    # end a beat after the last RE of each carrier
    seen = set()
    for re in reversed(res):
        if re.prg.carrier not in seen:
            seen.add(re.prg.carrier)
            re.carrier_final = True
    beats, current = [], []
    for re in res:
        current.append(re)
        if re.carrier_final or len(current) == 2:
            beats.append(PlannedBeat(current, re.carrier_final))
            current = []

    # give each window its words
    for window in windows:
        for occasion, (start, end) in window.ranges.items():
            total = positions[(window.carrier, occasion)]
            first = start // WORD_LLRS
            stop = end // WORD_LLRS
            if end > start and end == total and total % WORD_LLRS:
                stop += 1
            window.owned[occasion] = range(first, stop)

    return SlotPlan(carriers=carriers, prgs=prgs, res=res, beats=beats, windows=windows,
                    totals=positions, last_carrier=res[-1].prg.carrier, phase_order=phase_order)


# Beats at the port

@dataclass
class Beat:
    data: int
    user: int
    keep: int
    last: int

    def line(self):
        return f"{self.last:01x}{self.keep:01x}{self.user:08x}{self.data:020x}"

    @classmethod
    def parse(cls, line):
        value = int(line, 16)
        return cls(data=value & ((1 << 80) - 1), user=(value >> 80) & ((1 << 30) - 1),
                   keep=(value >> 112) & 0xF, last=(value >> 116) & 0xF)


@dataclass
class OutputWord:
    data: int
    user: int
    last: int

    def line(self):
        return f"{self.last:01x}{self.user:01x}{self.data:032x}"

    @classmethod
    def parse(cls, line):
        value = int(line, 16)
        return cls(data=value & ((1 << 128) - 1), user=(value >> 128) & 7, last=(value >> 132) & 1)


def beat_matches(beat, expected):
    if beat.keep != expected.keep or beat.last != int(expected.last):
        return False
    for lane, re in enumerate(expected.res):
        if (beat.user >> (15 * lane)) & 0x7FFF != re.tag:
            return False
    return True


# Block model

@dataclass
class SlotResult:
    words: list
    plan: SlotPlan
    tag_error: bool = False
    failing_beat: int = -1
    beats_taken: int = 0


class DemapperModel:
    def __init__(self):
        self.registers = {}
        self.weights = [[None] * 256, [None] * 256]
        self.phases = [deque(), deque()]
        self.status = 0
        self.slot_count = 0
        self.error_slot_count = 0
        self.stats = {"y_saturated": 0, "llr_saturated": 0, "res": 0, "llrs": 0}
        self.weight_reads = []

    def write_register(self, address, data):
        if address == STATUS:
            self.status &= ~data
        elif CONTEXT_BASE <= address < CONTEXT_BASE + 0x80:
            self.registers[address] = data & 0xFFFFFFFF

    def bank_config(self, bank):
        return [CarrierConfig.from_registers(
            [self.registers.get(context_address(bank, c, r), 0) for r in range(8)])
            for c in range(CARRIERS)]

    def load_weight(self, trp, address, data):
        self.weights[trp][address] = data

    def push_phase(self, trp, carrier, symbol, data):
        self.phases[trp].append((carrier, symbol, data))

    def run_slot(self, bank, beats):
        """Run the next slot from its bank, taking its beats from an iterator."""
        plan = plan_slot(self.bank_config(bank))
        llrs = {key: [0] * total for key, total in plan.totals.items()}
        result = SlotResult(words=[], plan=plan)

        # rotate each PRG's weights by its symbol's phase input
        correction = [None, None]
        prg_weights = {}
        reads = set()
        for prg in plan.prgs:
            if prg.new_phase:
                if not self.phases[prg.trp]:
                    raise ModelError(f"no phase input left for TRP {prg.trp}")
                carrier, symbol, data = self.phases[prg.trp].popleft()
                if (carrier, symbol) != (prg.carrier, prg.symbol):
                    self.status |= 1 << 4
                correction[prg.trp] = unpack_phase(data)
            word = self.weights[prg.trp][prg.weight_address]
            if word is None:
                raise ModelError(f"weight word {prg.weight_address} of TRP {prg.trp} not loaded")
            reads.add((prg.trp, prg.weight_address))
            w0, w1, scale = unpack_weight(word)
            prg_weights[id(prg)] = (rotate(w0, correction[prg.trp]),
                                    rotate(w1, correction[prg.trp]), scale)
        self.weight_reads.append(reads)

        # pair input beats with expected beats until the first mismatch
        error = False
        for number, expected in enumerate(plan.beats):
            if error:
                continue
            beat = next(beats, None)
            if beat is None:
                raise ModelError("beat stream ended inside a slot")
            result.beats_taken += 1
            if not beat_matches(beat, expected):
                error = True
                result.tag_error = True
                result.failing_beat = number
                self.status |= 1 << expected.res[0].prg.carrier
                terminated = beat.last and ((beat.user >> 13) & 3) == plan.last_carrier
                continue
            for lane, re in enumerate(expected.res):
                x0, x1 = unpack_re(beat.data >> (40 * lane))
                w0, w1, scale = prg_weights[id(re.prg)]
                y = combine(w0, w1, x0, x1, self.stats)
                values = demap(y, scale, plan.carriers[re.prg.carrier].order, self.stats)
                target = llrs[(re.prg.carrier, re.prg.occasion)]
                target[re.position:re.position + len(values)] = values
                self.stats["res"] += 1
                self.stats["llrs"] += len(values)

        # drop beats up to the slot's terminating beat
        if error:
            self.error_slot_count += 1
            while not terminated:
                beat = next(beats, None)
                if beat is None:
                    raise ModelError("beat stream ended before the slot's last beat")
                result.beats_taken += 1
                terminated = beat.last and ((beat.user >> 13) & 3) == plan.last_carrier

        # compare LLR counts
        for (c, occasion), total in plan.totals.items():
            if plan.carriers[c].llr_count[occasion] != total:
                self.status |= 1 << 5

        # read out windows in arrival order, occasion 0 first
        for window in plan.windows:
            for occasion, owned in window.owned.items():
                values = llrs[(window.carrier, occasion)]
                total = plan.totals[(window.carrier, occasion)]
                final_word = (total - 1) // WORD_LLRS
                for k in owned:
                    data = 0
                    for j in range(WORD_LLRS):
                        position = WORD_LLRS * k + j
                        if position < total:
                            data |= (values[position] & 0xFF) << (8 * j)
                    result.words.append(OutputWord(data, (window.carrier << 1) | occasion,
                                                   int(k == final_word)))
        self.slot_count += 1
        return result


# Case files

@dataclass
class CaseInputs:
    registers: list = field(default_factory=list)
    weights: list = field(default_factory=list)
    phases: list = field(default_factory=list)
    beats: list = field(default_factory=list)
    flags: int = 0


@dataclass
class CaseResult:
    words: list
    status: int
    slots: list
    slot_count: int
    error_slot_count: int
    stats: dict
    weight_reads: list


def slot_count_of(inputs):
    return 1 + max([line[0] for line in inputs.registers], default=-1)


def run_case(inputs):
    model = DemapperModel()
    beats = iter(inputs.beats)
    words, slots = [], []
    for slot in range(slot_count_of(inputs)):
        for trp, address, data in [(w[1], w[2], w[3]) for w in inputs.weights if w[0] == slot]:
            model.load_weight(trp, address, data)
        for trp, carrier, symbol, data in [p[1:] for p in inputs.phases if p[0] == slot]:
            model.push_phase(trp, carrier, symbol, data)
        for address, data in [(r[1], r[2]) for r in inputs.registers if r[0] == slot]:
            if address != BANK_CONTROL:
                model.write_register(address, data)
        result = model.run_slot(slot % 2, beats)
        words += result.words
        slots.append(result)
    if next(beats, None) is not None:
        raise ModelError("beats left after the last slot")
    if any(model.phases):
        raise ModelError("phase inputs left after the last slot")
    return CaseResult(words=words, status=model.status, slots=slots,
                      slot_count=model.slot_count, error_slot_count=model.error_slot_count,
                      stats=model.stats, weight_reads=model.weight_reads)


def read_hex(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def read_case(folder):
    inputs = CaseInputs()
    for line in read_hex(os.path.join(folder, "regs.hex")):
        value = int(line, 16)
        inputs.registers.append((value >> 44, (value >> 32) & 0xFFF, value & 0xFFFFFFFF))
    for line in read_hex(os.path.join(folder, "weights.hex")):
        value = int(line, 16)
        inputs.weights.append((value >> 76, (value >> 72) & 0xF, (value >> 64) & 0xFF,
                               value & ((1 << 64) - 1)))
    for line in read_hex(os.path.join(folder, "phases.hex")):
        value = int(line, 16)
        inputs.phases.append((value >> 36, (value >> 32) & 0xF, (value >> 28) & 0xF,
                              (value >> 24) & 0xF, value & 0xFFFFFF))
    inputs.beats = [Beat.parse(line) for line in read_hex(os.path.join(folder, "beats.hex"))]
    meta = [int(line, 16) for line in read_hex(os.path.join(folder, "meta.hex"))]
    inputs.flags = meta[7]
    expected = [OutputWord.parse(line) for line in read_hex(os.path.join(folder, "expected.hex"))]
    return inputs, meta, expected


def write_case(folder, inputs, result):
    os.makedirs(folder, exist_ok=True)
    files = {
        "regs.hex": [f"{s:01x}{a:03x}{d:08x}" for s, a, d in inputs.registers],
        "weights.hex": [f"{s:01x}{t:01x}{a:02x}{d:016x}" for s, t, a, d in inputs.weights],
        "phases.hex": [f"{s:01x}{t:01x}{c:01x}{y:01x}{d:06x}" for s, t, c, y, d in inputs.phases],
        "beats.hex": [beat.line() for beat in inputs.beats],
        "expected.hex": [word.line() for word in result.words],
    }
    meta = [len(inputs.registers), len(inputs.weights), len(inputs.phases), len(inputs.beats),
            len(result.words), slot_count_of(inputs), result.status, inputs.flags,
            result.error_slot_count]
    files["meta.hex"] = [f"{value:08x}" for value in meta]
    for name, lines in files.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write("".join(line + "\n" for line in lines))


# Stimulus

def constellation(bits, order):
    """TS 38.211 section 5.1 point for one RE, as odd integers before normalization."""
    def axis(first):
        levels = order // 2
        amplitude = 1
        for level in range(levels - 1, 0, -1):
            amplitude = (1 << (levels - level)) - (1 - 2 * bits[first + 2 * level]) * amplitude
        return (1 - 2 * bits[first]) * amplitude
    return axis(0), axis(1)


def round_divide(numerator, denominator):
    return (2 * numerator + denominator) // (2 * denominator)


class StimulusGenerator:
    """Seeded channel data for a slot, in integers only so that it repeats exactly."""

    def __init__(self, seed, noise=3, spike_rate=0.02, strong_scale_rate=0.08, fade_rate=0.06):
        self.random = random.Random(seed)
        self.fade_rate = fade_rate
        self.noise = noise
        self.spike_rate = spike_rate
        self.strong_scale_rate = strong_scale_rate

    def unit_vector(self, scale):
        while True:
            a = self.random.randint(-1000, 1000)
            b = self.random.randint(-1000, 1000)
            radius = math.isqrt(a * a + b * b)
            if radius >= 200:
                return round_divide(scale * a, radius), round_divide(scale * b, radius)

    def channel(self):
        # a faded channel gives large weights, so that spikes drive y into saturation
        low, high = (2130, 2540)
        if self.random.random() < self.fade_rate:
            low, high = (650, 950)
        taps = []
        for _ in range(2):
            magnitude = self.random.randint(low, high)
            taps.append(self.unit_vector(magnitude))
        return taps

    def scale(self, order):
        if self.random.random() < self.strong_scale_rate:
            return self.random.randint(30000, 65535)
        low, high = {2: (1500, 9000), 4: (1000, 8000), 6: (2000, 9000), 8: (2500, 10000)}[order]
        return self.random.randint(low, high)

    def slot(self, carriers):
        """Weights, phase inputs and beats of one slot on an ideal port."""
        plan = plan_slot(carriers)

        # draw a channel and a scale per PRG
        channels, aligned, weights = {}, {}, []
        for c, cfg in enumerate(carriers):
            if not cfg.active:
                continue
            for i in range(cfg.num_prg):
                taps = self.channel()
                power = sum(part * part for tap in taps for part in tap)
                combining = []
                for tap in taps:
                    combining.append((saturate(round_divide(tap[0] << 23, power), 12),
                                      saturate(round_divide(-tap[1] << 23, power), 12)))
                channels[(c, i)] = taps
                aligned[(c, i)] = [((511 if w[0] >= 0 else -512), (-512 if w[1] >= 0 else 511))
                                   for w in combining]
                trp = i % 2
                weights.append((trp, (cfg.weight_base[trp] + i // 2) % 256,
                                pack_weight(combining[0], combining[1], self.scale(cfg.order))))

        # draw a phase error per TRP, carrier and symbol, correct it by the conjugate
        errors, phases = {}, []
        for trp, c, symbol in plan.phase_order:
            cos, sin = self.unit_vector(2048)
            errors[(trp, c, symbol)] = (cos, sin)
            phases.append((trp, c, symbol, pack_phase(saturate(cos, 12), saturate(-sin, 12))))

        # make each RE from random bits through the channel
        amplitudes = {order: math.isqrt((512 << 16) ** 2 // NORMS[order]) for order in ORDERS}
        samples = []
        self.bits = []
        for re in plan.res:
            prg = re.prg
            order = carriers[prg.carrier].order
            bits = [self.random.getrandbits(1) for _ in range(order)]
            point = constellation(bits, order)
            self.bits.append(bits)
            error = errors[(prg.trp, prg.carrier, prg.symbol)]
            rotated = (point[0] * error[0] - point[1] * error[1],
                       point[0] * error[1] + point[1] * error[0])
            antennas = []
            if self.random.random() < self.spike_rate:
                # both antennas at full scale in phase with the weights, so y saturates
                samples.append(pack_re(*aligned[(prg.carrier, prg.index)]))
                continue
            for tap in channels[(prg.carrier, prg.index)]:
                if self.random.random() < self.spike_rate:
                    antennas.append((self.random.choice((-512, 511)), self.random.randint(-512, 511)))
                    continue
                value = (tap[0] * rotated[0] - tap[1] * rotated[1],
                         tap[0] * rotated[1] + tap[1] * rotated[0])
                antennas.append(tuple(
                    saturate(round_divide(part * amplitudes[order], 1 << 39)
                             + self.random.randint(-self.noise, self.noise), 10)
                    for part in value))
            samples.append(pack_re(antennas[0], antennas[1]))

        beats = []
        index = 0
        for planned in plan.beats:
            data = user = 0
            for lane, re in enumerate(planned.res):
                data |= samples[index] << (40 * lane)
                user |= re.tag << (15 * lane)
                index += 1
            beats.append(Beat(data=data, user=user, keep=planned.keep, last=int(planned.last)))
        return plan, weights, phases, beats


def drop_beat(beats, index):
    return beats[:index] + beats[index + 1:]


def insert_beat(beats, index, beat):
    return beats[:index] + [beat] + beats[index:]


# Command line

def main():
    parser = argparse.ArgumentParser(description="Run the Hoorn-DMP model on case folders.")
    parser.add_argument("cases", nargs="+", help="case folders with the .hex files")
    arguments = parser.parse_args()
    failures = 0
    for folder in arguments.cases:
        inputs, meta, expected = read_case(folder)
        result = run_case(inputs)
        same = [(w.data, w.user, w.last) for w in result.words] == \
               [(w.data, w.user, w.last) for w in expected]
        same = same and result.status == meta[6]
        print(f"{folder}: {len(inputs.beats)} beats, {len(result.words)} words, "
              f"STATUS {result.status:#05x}: {'match' if same else 'MISMATCH'}")
        failures += not same
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
