# Hoorn-DMP model unit tests

import itertools
import os
import sys
import tempfile

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import dmp_model as model  # noqa: E402
from dmp_model import CarrierConfig  # noqa: E402


def config(**fields):
    fields.setdefault("active", True)
    symbols = fields.pop("symbols", {})
    fields["data_res"] = tuple(symbols.get(s, 0) for s in range(model.SYMBOLS))
    return CarrierConfig(**fields)


def only(carrier, index=0):
    carriers = [CarrierConfig() for _ in range(model.CARRIERS)]
    carriers[index] = carrier
    return carriers


def byte(word, j):
    return model.to_signed(word.data >> (8 * j), 8)


# TS 38.211 section 5.1 mappings, typed in, as amplitudes in units of 1/sqrt(norm)

def qam16(b):
    return ((1 - 2 * b[0]) * (2 - (1 - 2 * b[2])),
            (1 - 2 * b[1]) * (2 - (1 - 2 * b[3])))


def qam64(b):
    return ((1 - 2 * b[0]) * (4 - (1 - 2 * b[2]) * (2 - (1 - 2 * b[4]))),
            (1 - 2 * b[1]) * (4 - (1 - 2 * b[3]) * (2 - (1 - 2 * b[5]))))


def qam256(b):
    return ((1 - 2 * b[0]) * (8 - (1 - 2 * b[2]) * (4 - (1 - 2 * b[4]) * (2 - (1 - 2 * b[6])))),
            (1 - 2 * b[1]) * (8 - (1 - 2 * b[3]) * (4 - (1 - 2 * b[5]) * (2 - (1 - 2 * b[7])))))


MAPPINGS = {4: (qam16, 1295), 6: (qam64, 632), 8: (qam256, 314)}


# Arithmetic

def test_rounding_example():
    # a sample of 256 (0.5) times a weight of 1024 (0.5) gives 262,144 and y = 256 (0.25 in Q2.10)
    assert model.combine((1024, 0), (0, 0), (256, 0), (0, 0)) == (256, 0)
    assert 256 * 1024 == 262144


def test_round_half_up_on_negative_values():
    # acc = -512 is -0.5 LSB and rounds up to 0, acc = -513 rounds to -1
    assert model.combine((1, 0), (0, 0), (-512, 0), (0, 0)) == (0, 0)
    assert model.combine((513, 0), (0, 0), (-1, 0), (0, 0)) == (-1, 0)
    assert model.combine((512, 0), (0, 0), (1, 0), (0, 0)) == (1, 0)


def test_combining_saturates_at_12_bits():
    # 511 * (2047 + 2048) * 2 antennas = 4,185,090, >> 10 = 4087, clipped to 2047
    assert model.combine((2047, -2048), (2047, -2048), (511, 511), (511, 511))[0] == 2047
    assert model.combine((2047, -2048), (2047, -2048), (-512, -512), (-512, -512))[0] == -2048
    # imaginary part: w0 = j*1024 times x0 = 256 gives y = 256j
    assert model.combine((0, 1024), (0, 0), (256, 0), (0, 0)) == (0, 256)
    # (1024 + 1024j)(256 - 256j) = 524,288 + 0j
    assert model.combine((1024, 1024), (0, 0), (256, -256), (0, 0)) == (512, 0)


def test_rotation_direction_and_saturation():
    # sin = 2047 turns 1000 into about 1000j: (1000*2047 + 1024) >> 11 = 1000
    assert model.rotate((1000, 0), (0, 2047)) == (0, 1000)
    # cos = 2047: 1024*2047/2048 = 1023.5 rounds up to 1024, and -1023.5 up to -1023
    assert model.rotate((1024, -1024), (2047, 0)) == (1024, -1023)
    # -2048 * -2048 = 2^22, >> 11 = 2048, clipped to 2047
    assert model.rotate((-2048, 0), (-2048, 0)) == (2047, 0)
    assert model.rotate((-2048, 0), (0, -2048)) == (0, 2047)
    # (-2048j)(-2048j) = -2^22 is in range: -2048
    assert model.rotate((0, -2048), (0, -2048)) == (-2048, 0)


def test_qpsk_sign_convention():
    # y = 256 - 256j, g = 4096: 4z = +-4,194,304, (4z + 2^17) >> 18 = 16 and -16
    assert model.demap((256, -256), 4096, 2) == [16, -16]
    # TS 38.211 QPSK: b0 = 0 gives a positive real part, so its LLR is positive
    assert model.demap((1448, 1448), 2000, 2)[0] > 0


def test_16qam_hand_example():
    # point 1 + 3j (b0 b1 b2 b3 = 0 0 0 1), y = 324 + 971j, g = 1024, t = 1,326,080
    assert qam16((0, 0, 0, 1)) == (1, 3)
    assert model.demap((324, 971), 1024, 4) == [5, 15, 5, -5]


def test_llr_saturates_at_8_bits():
    # 4 * 2047 * 65535 >> 18 is about 2047, clipped to 127
    assert model.demap((2047, -2048), 65535, 2) == [127, -128]


@pytest.mark.parametrize("order", [4, 6, 8])
def test_bit_order_on_3gpp_points(order):
    mapping, threshold = MAPPINGS[order]
    checked = 0
    for bits in itertools.product((0, 1), repeat=order):
        point = mapping(bits)
        y = tuple(model.saturate((amplitude * threshold + 2) // 4, 12) for amplitude in point)
        llrs = model.demap(y, 1024, order)
        for b in range(order):
            assert llrs[b] * (1 - 2 * bits[b]) > 0, (bits, b, llrs)
            checked += 1
    assert checked == order * (2 ** order)


def test_threshold_values():
    # 4096/sqrt(10), 4096/sqrt(42), 4096/sqrt(170), rounded
    assert model.THRESHOLDS == {4: 1295, 6: 632, 8: 314}


# Data REs per PRG

def test_ptrs_k4_on_2rb_prgs():
    # PT-RS in PRGs 0, 4, 8 of TRP 0 and 1, 5, 9 of TRP 1
    carrier = config(num_prg=12, first_rbs=2, last_rbs=2, ptrs_k4=True, ptrs_symbols=1 << 5,
                     symbols={5: 12})
    counts = model.prg_data_res(carrier, 5)
    assert counts[1] == 23 and counts[2] == 24
    assert [i for i, n in enumerate(counts) if n == 23] == [0, 1, 4, 5, 8, 9]


def test_ptrs_offset_per_trp():
    # offsets 1 and 3 on 2-RB PRGs: TRP 0 in PRGs 0, 4, TRP 1 in PRGs 3, 7
    carrier = config(num_prg=8, first_rbs=2, last_rbs=2, ptrs_k4=True, ptrs_symbols=1,
                     ptrs_offset=(1, 3), symbols={0: 12})
    assert model.prg_ptrs(carrier, 0) == [1, 0, 0, 1, 1, 0, 0, 1]


def test_66_rbs_with_4rb_prgs():
    # 16 PRGs of 4 RBs and a last PRG of 2 RBs: 48 and 24 data REs
    carrier = config(num_prg=17, prg_4rb=True, first_rbs=4, last_rbs=2, symbols={2: 12})
    counts = model.prg_data_res(carrier, 2)
    assert counts == [48] * 16 + [24]
    plan = model.plan_slot(only(carrier))
    assert plan.totals[(0, 0)] == 2 * (16 * 48 + 24)
    assert [(w.ranges[0]) for w in plan.windows] == [(0, 1536), (1536, 1584)]


def test_dmrs_and_short_first_prg():
    # 1-RB first PRG in a DMRS symbol of 4 REs per RB, PT-RS on it: 3 data REs
    carrier = config(num_prg=3, first_rbs=1, last_rbs=2, ptrs_symbols=1 << 3, symbols={3: 4})
    assert model.prg_data_res(carrier, 3) == [3, 7, 7]


# Arrival order and beats

def test_arrival_order_in_a_window():
    carrier = config(num_prg=20, first_rbs=2, last_rbs=2, first_prg=250, symbols={4: 4})
    plan = model.plan_slot(only(carrier, 2))
    order = [prg.index for prg in plan.prgs]
    assert order == list(range(0, 16, 2)) + list(range(1, 16, 2)) + [16, 18, 17, 19]
    # tag: carrier 2, symbol 4, TRP 1, PRG (250 + 1) mod 256
    first_odd = next(re for re in plan.res if re.prg.index == 1)
    assert first_odd.tag == (2 << 13) | (4 << 9) | (1 << 8) | 251
    last = plan.res[-1]
    assert last.tag & 0xFF == (250 + 19) % 256


def test_carriers_and_symbols_order():
    carriers = only(config(num_prg=1, first_rbs=1, symbols={1: 4, 5: 4}), 0)
    carriers[3] = config(num_prg=1, first_rbs=1, symbols={1: 4, 3: 4})
    plan = model.plan_slot(carriers)
    walk = []
    for prg in plan.prgs:
        if (prg.symbol, prg.carrier) not in walk:
            walk.append((prg.symbol, prg.carrier))
    assert walk == [(1, 0), (1, 3), (3, 3), (5, 0)]
    # carrier 0, not the highest active carrier, sends the slot's last RE
    assert plan.last_carrier == 0


def test_beat_packing_and_one_re_beats():
    # carrier 0: 3 REs a PRG; carrier 1: 4 REs; both only in symbol 2
    carriers = only(config(num_prg=1, first_rbs=1, ptrs_symbols=1 << 2, symbols={2: 4}), 0)
    carriers[1] = config(num_prg=1, first_rbs=1, symbols={2: 4, 6: 5})
    plan = model.plan_slot(carriers)
    keeps = [(beat.keep, beat.last) for beat in plan.beats]
    # carrier 0's third RE ends its beat alone; carrier 1 then starts on RE 0
    assert keeps == [(3, False), (1, True), (3, False), (3, False), (3, False), (3, False),
                     (1, True)]


def test_prg_boundary_inside_a_beat():
    # RBs 1, 2, 2, 1 with PT-RS at K = 4 on the first RB of each TRP: 3, 7, 8 and 4 REs
    carrier = config(num_prg=4, first_rbs=1, last_rbs=1, symbols={0: 4}, ptrs_symbols=1,
                     ptrs_k4=True)
    plan = model.plan_slot(only(carrier))
    assert [(prg.index, prg.count) for prg in plan.prgs] == [(0, 3), (2, 8), (1, 7), (3, 4)]
    # beat 1 holds PRG 0's last RE and PRG 2's first, beat 5 PRG 2's last and PRG 1's first
    assert [[re.prg.index for re in beat.res] for beat in plan.beats] == \
        [[0, 0], [0, 2], [2, 2], [2, 2], [2, 2], [2, 1], [1, 1], [1, 1], [1, 1], [3, 3], [3, 3]]
    assert plan.beats[-1].keep == 3 and plan.beats[-1].last


# Codeword positions and windows

def test_scheme_b_with_33_prgs():
    carrier = config(scheme_b=True, num_prg=33, first_rbs=2, last_rbs=2, symbols={2: 12})
    plan = model.plan_slot(only(carrier))
    assert sum(1 for i in range(33) if i % 2 == 0) == 17
    assert plan.totals == {(0, 0): 17 * 24 * 2, (0, 1): 16 * 24 * 2}
    assert [len(w.ranges) for w in plan.windows] == [2, 2, 2]
    last = plan.windows[2]
    assert last.ranges[1][0] == last.ranges[1][1]
    assert len(last.owned[1]) == 0
    # occasion 1 ends in window 1, which owns its last word
    assert plan.windows[1].owned[1].stop == plan.totals[(0, 1)] // 16


def test_scheme_a_positions_interleave_trps():
    # 2-RB PRGs of 24 REs at 16QAM: PRG i starts at 96 i; TRP 1's PRGs arrive after TRP 0's
    carrier = config(num_prg=4, first_rbs=2, last_rbs=2, modulation=1, symbols={0: 12})
    plan = model.plan_slot(only(carrier))
    assert [(prg.index, prg.start) for prg in plan.prgs] == [(0, 0), (2, 192), (1, 96), (3, 288)]


def test_qpsk_three_prg_shared_word():
    # 5 RBs from RB 1 in 2-RB PRGs: 57 data REs in symbol 2, then a DMRS symbol of 4 REs per RB
    carrier = config(num_prg=3, first_rbs=1, last_rbs=2, ptrs_symbols=1 << 2,
                     symbols={2: 12, 3: 4})
    plan = model.plan_slot(only(carrier))
    assert model.prg_data_res(carrier, 2) == [11, 23, 23]
    assert [(w.symbol, w.ranges[0]) for w in plan.windows] == [(2, (0, 114)), (3, (114, 154))]
    owners = {}
    for re in plan.res:
        for position in range(re.position, re.position + 2):
            if position // 16 == 7:
                owners.setdefault((re.prg.symbol, re.prg.index), []).append(position)
    assert owners == {(2, 2): [112, 113], (3, 0): list(range(114, 122)),
                      (3, 1): list(range(122, 128))}
    # word 7 belongs to symbol 3's window, as do 8 and the padded last word 9
    assert list(plan.windows[0].owned[0]) == list(range(0, 7))
    assert list(plan.windows[1].owned[0]) == [7, 8, 9]


def test_zero_word_window():
    # 16 PRGs of 2 RBs and a 1-RB PRG 16 in a DMRS symbol: window 1 covers [256, 264)
    carrier = config(num_prg=17, first_rbs=2, last_rbs=1, symbols={2: 4, 3: 4})
    plan = model.plan_slot(only(carrier))
    assert plan.windows[1].ranges[0] == (256, 264)
    assert len(plan.windows[1].owned[0]) == 0
    # word 16 (256 to 271) goes out with symbol 3's first window
    assert plan.windows[2].owned[0].start == 16


def test_window_ownership_rule():
    carrier = config(num_prg=2, first_rbs=2, last_rbs=2, symbols={0: 5, 1: 5})
    plan = model.plan_slot(only(carrier))
    # 20 REs of QPSK a symbol: [0, 40) owns words 0 and 1, [40, 80) owns 2, 3 and the padded 4
    assert [list(w.owned[0]) for w in plan.windows] == [[0, 1], [2, 3, 4]]


# Whole slots

def run(carriers, generator_seed=1, corrupt=None, phases_edit=None, spike_rate=0.02):
    generator = model.StimulusGenerator(generator_seed, spike_rate=spike_rate)
    plan = model.plan_slot(carriers)
    for c, carrier in enumerate(carriers):
        if carrier.active:
            carrier.llr_count = (plan.totals[(c, 0)], plan.totals.get((c, 1), 0))
            carrier.weight_base = (32 * c, 32 * c)
    plan, weights, phases, beats = generator.slot(carriers)
    if corrupt:
        beats = corrupt(beats)
    if phases_edit:
        phases = phases_edit(phases)
    inputs = model.CaseInputs()
    for c, carrier in enumerate(carriers):
        for r, value in enumerate(carrier.registers()):
            inputs.registers.append((0, model.context_address(0, c, r), value))
    inputs.registers.append((0, model.BANK_CONTROL, 1))
    inputs.weights = [(0,) + entry for entry in weights]
    inputs.phases = [(0,) + entry for entry in phases]
    inputs.beats = beats
    return plan, generator, inputs, model.run_case(inputs)


def llr_map(plan, words):
    """LLRs by (carrier, occasion, position), from words in output order."""
    values = {}
    index = 0
    for window in plan.windows:
        for occasion, owned in window.owned.items():
            for k in owned:
                word = words[index]
                assert word.user == (window.carrier << 1) | occasion
                for j in range(16):
                    values[(window.carrier, occasion, 16 * k + j)] = byte(word, j)
                index += 1
    assert index == len(words)
    return values


def test_output_words_and_last_flags():
    carriers = only(config(num_prg=5, first_rbs=1, last_rbs=2, modulation=2, scheme_b=True,
                           symbols={2: 6, 3: 12}), 1)
    plan, _, _, result = run(carriers)
    total0, total1 = plan.totals[(1, 0)], plan.totals[(1, 1)]
    assert len(result.words) == -(-total0 // 16) + -(-total1 // 16)
    lasts = [(w.user, i) for i, w in enumerate(result.words) if w.last]
    assert [user for user, _ in lasts] == [2, 3]
    values = llr_map(plan, result.words)
    for position in range(total0, -(-total0 // 16) * 16):
        assert values[(1, 0, position)] == 0
    assert result.status == 0


@pytest.mark.parametrize("modulation", [0, 1, 2, 3])
def test_hard_decisions_follow_the_bits(modulation):
    carriers = only(config(num_prg=6, first_rbs=2, last_rbs=2, modulation=modulation,
                           symbols={2: 12, 3: 6}))
    plan, generator, _, result = run(carriers, spike_rate=0.0)
    values = llr_map(plan, result.words)
    order = model.ORDERS[modulation]
    wrong = 0
    for re, bits in zip(plan.res, generator.bits):
        point = model.constellation(bits, order)
        for b, bit in enumerate(bits):
            llr = values[(0, 0, re.position + b)]
            if order == 8 and abs(point[b % 2]) == 15 and b >= 6:
                continue
            wrong += llr == 0 or (llr > 0) != (bit == 0)
    assert wrong == 0


def re_llrs(plan, values, re):
    order = plan.carriers[re.prg.carrier].order
    return [values[(re.prg.carrier, re.prg.occasion, re.position + b)] for b in range(order)]


def test_dropped_beat_zeroes_the_rest_of_the_slot():
    carriers = only(config(num_prg=6, first_rbs=2, last_rbs=2, modulation=1,
                           symbols={2: 12, 3: 12}))
    carriers[2] = config(num_prg=2, first_rbs=2, last_rbs=2, symbols={2: 12})
    plan, _, _, clean = run([CarrierConfig(**vars(c)) for c in carriers])

    # PRGs 0, 2, 4, 1 take beats 0 to 47; drop beat 40, inside PRG 1
    plan, _, _, broken = run(carriers, corrupt=lambda beats: model.drop_beat(beats, 40))
    slot = broken.slots[0]
    assert slot.tag_error and broken.status == 0x1 and broken.error_slot_count == 1

    # beats 40 to 46 match by tag with shifted data; beat 47 meets PRG 3's tag and fails
    assert slot.failing_beat == 47
    assert len(broken.words) == len(clean.words)
    assert [(w.user, w.last) for w in broken.words] == [(w.user, w.last) for w in clean.words]
    good = llr_map(plan, clean.words)
    bad = llr_map(plan, broken.words)
    for index, re in enumerate(plan.res):
        if index < 80:
            assert re_llrs(plan, bad, re) == re_llrs(plan, good, re)
        elif index < 94:
            assert re_llrs(plan, bad, re) == re_llrs(plan, good, plan.res[index + 2])
        else:
            assert re_llrs(plan, bad, re) == [0, 0, 0, 0][:plan.carriers[re.prg.carrier].order]
    assert any(value != 0 for value in good.values())


def test_extra_beat_and_terminating_beat():
    # carrier 3 ends in symbol 2, carrier 0 sends the slot's last RE in symbol 4
    carriers = only(config(num_prg=4, first_rbs=2, last_rbs=2, symbols={2: 12, 4: 12}), 0)
    carriers[3] = config(num_prg=2, first_rbs=2, last_rbs=2, symbols={2: 12})
    plan = model.plan_slot(carriers)
    assert plan.last_carrier == 0

    # beat 12 starts PRG 2; a copy of beat 0 there fails at once
    plan, _, inputs, result = run(carriers,
                                  corrupt=lambda beats: model.insert_beat(beats, 12, beats[0]))
    assert result.slots[0].failing_beat == 12
    # every beat is taken, up to carrier 0's re_tlast beat in symbol 4
    assert result.slots[0].beats_taken == len(inputs.beats)
    assert result.status == 0x1


def test_failing_beat_that_ends_the_slot():
    # carrier 3 ends in symbol 2, carrier 0 sends the slot's last beat in symbol 3
    first = only(config(num_prg=4, first_rbs=2, last_rbs=2, symbols={2: 12, 3: 12}), 0)
    first[3] = config(num_prg=2, first_rbs=2, last_rbs=2, symbols={2: 12})
    second = only(config(num_prg=2, first_rbs=2, last_rbs=2, symbols={5: 12}), 1)
    generator = model.StimulusGenerator(3)
    inputs = model.CaseInputs()
    plans = []
    for number, carriers in enumerate((first, second)):
        plan = model.plan_slot(carriers)
        for c, carrier in enumerate(carriers):
            if carrier.active:
                carrier.llr_count = (plan.totals[(c, 0)], 0)
                carrier.weight_base = (128 * number + 32 * c, 128 * number + 32 * c)
                inputs.registers += [(number, model.context_address(number, c, r), value)
                                     for r, value in enumerate(carrier.registers())]
        plan, weights, phases, beats = generator.slot(carriers)
        plans.append(plan)
        inputs.weights += [(number,) + entry for entry in weights]
        inputs.phases += [(number,) + entry for entry in phases]
        if number == 0:
            # without the beat before it, the slot's last beat fails and ends the slot at once
            beats = model.drop_beat(beats, len(beats) - 2)
        inputs.beats += beats
    result = model.run_case(inputs)
    last = len(plans[0].beats) - 1
    assert result.slots[0].failing_beat == last - 1 and result.slots[0].beats_taken == last
    assert result.status == 0x1 and result.error_slot_count == 1
    assert not result.slots[1].tag_error


def test_count_mismatch_and_phase_order_flags():
    carriers = only(config(num_prg=3, first_rbs=2, last_rbs=2, symbols={2: 12, 3: 12}))

    def swap(phases):
        # TRP 1's symbol 3 input claims symbol 4; it is used anyway
        return [(t, c, 4 if (t, s) == (1, 3) else s, d) for t, c, s, d in phases]
    _, _, _, result = run([model.CarrierConfig(**vars(c)) for c in carriers], phases_edit=swap)
    assert result.status == 0x10

    plan = model.plan_slot(carriers)
    carriers[0].llr_count = (plan.totals[(0, 0)] + 2, 0)
    generator = model.StimulusGenerator(1)
    _, weights, phases, beats = generator.slot(carriers)
    inputs = model.CaseInputs(
        registers=[(0, model.context_address(0, 0, r), v)
                   for r, v in enumerate(carriers[0].registers())],
        weights=[(0,) + w for w in weights], phases=[(0,) + p for p in phases], beats=beats)
    assert model.run_case(inputs).status == 0x20


def test_register_encoding_round_trip():
    carrier = config(scheme_b=True, modulation=3, prg_4rb=True, ptrs_k4=True, first_prg=200,
                     num_prg=70, first_rbs=3, last_rbs=1, ptrs_symbols=0x2A0C,
                     ptrs_offset=(2, 3), symbols={0: 12, 7: 4, 8: 9, 13: 11},
                     llr_count=(0xFFFFF, 12345), weight_base=(252, 7))
    values = carrier.registers()
    assert values[0] == 0b111111
    assert values[1] == 200 | (70 << 8) | (3 << 16) | (1 << 20)
    assert values[3] == 12 | (4 << 28) and values[4] == 9 | (11 << 20)
    assert CarrierConfig.from_registers(values) == carrier


def test_case_files_round_trip():
    carriers = only(config(num_prg=2, first_rbs=2, last_rbs=2, symbols={2: 12}))
    _, _, inputs, result = run(carriers)
    with tempfile.TemporaryDirectory() as folder:
        model.write_case(folder, inputs, result)
        widths = {"regs.hex": 12, "weights.hex": 20, "phases.hex": 10, "beats.hex": 30,
                  "expected.hex": 34, "meta.hex": 8}
        for name, width in widths.items():
            lines = open(os.path.join(folder, name)).read().split("\n")
            assert lines[-1] == "" and all(len(line) == width for line in lines[:-1])
        read, meta, expected = model.read_case(folder)
        assert meta[3] == len(inputs.beats) and meta[4] == len(result.words)
        assert len(meta) == 9 and meta[8] == result.error_slot_count
        assert [(w.data, w.user, w.last) for w in expected] == \
               [(w.data, w.user, w.last) for w in result.words]
        assert model.run_case(read).words == result.words


def test_byte_layout_of_output_words():
    carriers = only(config(num_prg=1, first_rbs=1, symbols={0: 4}))
    plan, _, _, result = run(carriers)
    values = llr_map(plan, result.words)
    word = result.words[0]
    for j in range(8):
        assert (word.data >> (8 * j)) & 0xFF == values[(0, 0, j)] & 0xFF
    assert word.data >> 64 == 0 and word.last == 1
