#!/usr/bin/env python3
# Staging store and completion queue worst-case search

import argparse
import json
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import softbit_bounds as bounds  # noqa: E402

model = bounds.model
BANKS = bounds.BANKS
METRICS = ("bank", "store", "queue")


# Scenarios are plain dictionaries, so that a worst case can be printed, saved and turned into a test case.

def random_carrier(rng, **fixed):
    prg_4rb = rng.random() < 0.4
    size = 4 if prg_4rb else 2
    k4 = rng.random() < 0.5
    k = 4 if k4 else 2
    data = [0] * model.SYMBOLS
    for symbol in rng.sample(range(model.SYMBOLS), rng.randint(1, 2)):
        data[symbol] = rng.choice((4, 4, 5, 6, 7, 8, 9, 10, 11, 12))
    carrier = {
        "scheme_b": rng.random() < 0.4,
        "modulation": rng.randrange(4),
        "prg_4rb": prg_4rb,
        "ptrs_k4": k4,
        "first_prg": rng.randrange(256),
        "num_prg": rng.choice((rng.randint(2, 6), rng.randint(7, 20), rng.randint(15, 40))),
        "first_rbs": rng.randint(1, size),
        "last_rbs": rng.randint(1, size),
        "ptrs_symbols": rng.getrandbits(14) if rng.random() < 0.6 else 0,
        "ptrs_offset": [rng.randrange(k), rng.randrange(k)],
        "data_res": data,
    }
    carrier.update(fixed)
    return legal(carrier)


def legal(carrier):
    size = 4 if carrier["prg_4rb"] else 2
    k = 4 if carrier["ptrs_k4"] else 2
    carrier["first_rbs"] = max(1, min(carrier["first_rbs"], size))
    carrier["last_rbs"] = max(1, min(carrier["last_rbs"], size))
    carrier["ptrs_offset"] = [o % k for o in carrier["ptrs_offset"]]
    carrier["num_prg"] = max(2 if carrier["scheme_b"] else 1, min(carrier["num_prg"], 48))
    carrier["data_res"] = [0 if n == 0 else max(4, min(n, 12)) for n in carrier["data_res"]]
    if not any(carrier["data_res"]):
        carrier["data_res"][0] = 4
    return carrier


def tiny(rng, symbols):
    """A carrier of two 1-RB PRGs, which leaves a carry word in each occasion."""
    data = [0] * model.SYMBOLS
    for symbol in symbols:
        data[symbol] = rng.choice((4, 4, 5))
    return random_carrier(rng, scheme_b=rng.random() < 0.7, num_prg=2, prg_4rb=False, first_rbs=1,
                          last_rbs=1, ptrs_symbols=0x3FFF, modulation=rng.randrange(2), data_res=data)


def family_slot(rng, family):
    """One slot's four contexts (None for an idle carrier), drawn from one family of patterns."""
    symbols = sorted(rng.sample(range(model.SYMBOLS), rng.randint(1, 3)))
    if family == "random":
        active = rng.sample(range(4), rng.randint(1, 4))
        return [random_carrier(rng) if c in active else None for c in range(4)]
    if family == "wide_a":
        # scheme A window of short PRGs, with carry words of the other carriers
        data = [0] * model.SYMBOLS
        for symbol in symbols:
            data[symbol] = rng.choice((4, 4, 5, 6))
        wide = random_carrier(rng, scheme_b=False, modulation=rng.randrange(3), prg_4rb=rng.random() < 0.2,
                              num_prg=rng.choice((16, 17, 31, 32, 33)), data_res=data,
                              ptrs_symbols=rng.choice((0, 0x3FFF, rng.getrandbits(14))))
        slot = [tiny(rng, symbols) for _ in range(3)]
        slot.insert(rng.randrange(4), wide)
        return slot
    if family == "dense":
        # 64QAM and 256QAM at high rate, many whole words that a busy register turns into completions
        active = rng.sample(range(4), rng.randint(1, 4))
        slot = []
        for c in range(4):
            if c not in active:
                slot.append(None)
                continue
            data = [0] * model.SYMBOLS
            for symbol in symbols:
                data[symbol] = rng.choice((4, 5, 6, 11, 12))
            slot.append(random_carrier(rng, modulation=rng.choice((2, 3, 3)), data_res=data,
                                       ptrs_symbols=rng.choice((0x3FFF, rng.getrandbits(14)))))
        return slot
    if family == "short":
        # four small allocations of 1-RB end PRGs, words shared by three PRGs
        slot = []
        for _ in range(4):
            data = [0] * model.SYMBOLS
            for symbol in symbols:
                data[symbol] = rng.choice((4, 4, 5))
            slot.append(random_carrier(rng, first_rbs=1, last_rbs=1, prg_4rb=False, num_prg=rng.randint(2, 4),
                                       modulation=rng.randrange(4), ptrs_symbols=0x3FFF, data_res=data))
        return slot
    if family == "fill":
        # a wide scheme A carrier of 16QAM or QPSK beside three carriers of two 1-RB PRGs, every symbol
        mix = [rng.choice((4, 4, 5)) for _ in range(model.SYMBOLS)]
        wide = random_carrier(rng, scheme_b=False, modulation=rng.randrange(2), prg_4rb=False,
                              num_prg=rng.randint(17, 23), first_rbs=rng.randint(1, 2), last_rbs=rng.randint(1, 2),
                              data_res=list(mix), ptrs_symbols=rng.getrandbits(14))
        slot = []
        for _ in range(3):
            slot.append(random_carrier(rng, scheme_b=True, num_prg=2, prg_4rb=False, first_rbs=1, last_rbs=1,
                                       modulation=0, ptrs_symbols=0x3FFF, data_res=list(mix)))
        slot.insert(rng.randrange(4) if rng.random() < 0.3 else 0, wide)
        return slot
    if family == "burst":
        # carriers of two 1-RB PRGs at 64QAM and 256QAM, a PRG boundary in most beats
        slot = []
        for _ in range(4):
            data = [0] * model.SYMBOLS
            for symbol in symbols:
                data[symbol] = rng.choice((4, 4, 5))
            slot.append(random_carrier(rng, num_prg=rng.randint(2, 3), prg_4rb=False, first_rbs=1, last_rbs=1,
                                       modulation=rng.choice((2, 3)), ptrs_symbols=0x3FFF, data_res=data))
        return slot
    raise ValueError(family)


def committed_slots():
    """The slots of the committed store_fill and conflicts cases, as starting points."""
    sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    import gen_cases
    slots = []
    for name in ("store_fill", "conflicts"):
        for configs in gen_cases.CASES[name]()["slots"]:
            slot = []
            for config in configs:
                if not config.active:
                    slot.append(None)
                    continue
                slot.append(legal({
                    "scheme_b": config.scheme_b, "modulation": config.modulation, "prg_4rb": config.prg_4rb,
                    "ptrs_k4": config.ptrs_k4, "first_prg": config.first_prg, "num_prg": config.num_prg,
                    "first_rbs": config.first_rbs, "last_rbs": config.last_rbs,
                    "ptrs_symbols": config.ptrs_symbols, "ptrs_offset": list(config.ptrs_offset),
                    "data_res": list(config.data_res)}))
            slots.append((name, slot))
    return slots


def random_scenario(rng, family):
    return {
        "slots": [family_slot(rng, family) for _ in range(rng.randint(1, 2))],
        "reader": rng.choice(("busy", "busy", "random", "adversary")),
        "phase": rng.randrange(4),
        "idle": rng.choice((0.1, 0.3, 0.6)),
        "gap": rng.choice((0.0, 0.0, 0.05, 0.3)),
        "seed": rng.randrange(1 << 20),
    }


def mutate(rng, scenario):
    s = json.loads(json.dumps(scenario))
    choice = rng.randrange(10)
    if choice == 0:
        s["reader"] = rng.choice(("busy", "random", "adversary"))
        s["phase"] = rng.randrange(4)
        s["idle"] = rng.choice((0.1, 0.3, 0.6))
        return s
    if choice == 1:
        s["gap"] = rng.choice((0.0, 0.02, 0.1, 0.3))
        s["seed"] = rng.randrange(1 << 20)
        return s
    if choice == 2 and len(s["slots"]) < 3:
        s["slots"].insert(rng.randrange(len(s["slots"]) + 1), json.loads(json.dumps(rng.choice(s["slots"]))))
        return s
    if choice == 3 and len(s["slots"]) > 1:
        s["slots"].pop(rng.randrange(len(s["slots"])))
        return s
    slot = rng.choice(s["slots"])
    if choice == 4:
        a, b = rng.sample(range(4), 2)
        slot[a], slot[b] = slot[b], slot[a]
        return s
    index = rng.randrange(4)
    if slot[index] is None or choice == 5:
        if slot[index] is None or sum(c is not None for c in slot) > 1:
            slot[index] = None if slot[index] is not None else random_carrier(rng)
        return s
    carrier = slot[index]
    field = rng.choice(("scheme_b", "modulation", "prg_4rb", "ptrs_k4", "num_prg", "first_rbs", "last_rbs",
                        "ptrs_symbols", "ptrs_offset", "data_res", "first_prg"))
    if field in ("scheme_b", "prg_4rb", "ptrs_k4"):
        carrier[field] = not carrier[field]
    elif field == "modulation":
        carrier[field] = rng.randrange(4)
    elif field == "num_prg":
        carrier[field] += rng.choice((-2, -1, 1, 2, 16, -16))
    elif field in ("first_rbs", "last_rbs"):
        carrier[field] = rng.randint(1, 4)
    elif field == "ptrs_symbols":
        carrier[field] ^= 1 << rng.randrange(model.SYMBOLS)
    elif field == "ptrs_offset":
        carrier[field][rng.randrange(2)] = rng.randrange(4)
    elif field == "data_res":
        symbol = rng.randrange(model.SYMBOLS)
        carrier[field][symbol] = rng.choice((0, 4, 5, 6, 8, 12))
    else:
        carrier[field] = rng.randrange(256)
    slot[index] = legal(carrier)
    return s


def contexts(slot):
    configs = []
    for carrier in slot:
        if carrier is None:
            configs.append(model.CarrierConfig(active=False))
            continue
        values = dict(carrier)
        values["ptrs_offset"] = tuple(values["ptrs_offset"])
        values["data_res"] = tuple(values["data_res"])
        configs.append(model.CarrierConfig(active=True, **values))
    return configs


def evaluate(scenario):
    """Run the cycle model over the scenario's slots back to back and keep the peak of each metric."""
    rng = random.Random(scenario["seed"])
    store = bounds.Store()
    address_of = {}
    counter = 0
    cycle = 0
    next_read = scenario["phase"]
    peaks = {"bank": (0, None), "store": (0, None), "queue": (0, None)}
    bank_peaks = [0] * BANKS
    full_cycles = 0
    words = 0

    def step(fragments, where):
        nonlocal cycle, next_read, full_cycles
        sram = next_read % 4
        if scenario["reader"] == "busy":
            read = True
        elif scenario["reader"] == "random":
            read = rng.random() >= scenario["idle"]
        else:
            read = store.held[sram] or rng.random() >= scenario["idle"]
        store.step(fragments, sram if read else None)
        if read:
            next_read += 1
        cycle += 1
        used = [sum(1 for e in range(b * bounds.BANK_ENTRIES, (b + 1) * bounds.BANK_ENTRIES) if store.entries[e])
                for b in range(BANKS)]
        for b in range(BANKS):
            bank_peaks[b] = max(bank_peaks[b], used[b])
        full_cycles += max(used) == bounds.BANK_ENTRIES
        figures = {"bank": max(used), "store": sum(used), "queue": len(store.completions)}
        for metric, value in figures.items():
            if value > peaks[metric][0]:
                peaks[metric] = (value, dict(where, cycle=cycle, banks=used, queue=len(store.completions)))

    for number, slot in enumerate(scenario["slots"]):
        carriers = contexts(slot)
        plan = model.plan_slot(carriers)
        counter = bounds.slot_words(plan, number, address_of, counter)
        words += sum(len(window.owned.get(o, ())) for window in plan.windows for o in (0, 1))
        for index, beat in enumerate(plan.beats):
            while rng.random() < scenario["gap"]:
                step([None] * 4, {"slot": number, "beat": index})
            step(bounds.beat_fragments(number, beat, plan, carriers, address_of), {"slot": number, "beat": index})
    for _ in range(64):
        step([None] * 4, {"slot": len(scenario["slots"]), "beat": 0})

    return {
        "peaks": peaks,
        "bank_peaks": bank_peaks,
        "full_cycles": full_cycles,
        "cycles": cycle,
        "faults": list(store.faults),
        "store_full": store.store_full,
        "queue_overflow": store.completion_overflow,
        "missing": words - len(store.written),
    }


def score(result, metric):
    p = result["peaks"]
    if metric == "full":
        return (p["bank"][0], result["full_cycles"], p["store"][0])
    if metric.startswith("bank") and metric != "bank":
        return (result["bank_peaks"][int(metric[4:])], p["bank"][0], p["store"][0])
    order = {"bank": ("bank", "store", "queue"), "store": ("store", "bank", "queue"),
             "queue": ("queue", "store", "bank")}[metric]
    return tuple(p[m][0] for m in order)


def broken(result):
    return result["faults"] or result["store_full"] or result["queue_overflow"] or result["missing"]


def describe(scenario):
    lines = [f"reader {scenario['reader']} phase {scenario['phase']} idle {scenario['idle']} "
             f"input gaps {scenario['gap']} seed {scenario['seed']}"]
    for number, slot in enumerate(scenario["slots"]):
        for c, carrier in enumerate(slot):
            if carrier is None:
                continue
            symbols = {s: n for s, n in enumerate(carrier["data_res"]) if n}
            lines.append(f"slot {number} carrier {c}: scheme {'B' if carrier['scheme_b'] else 'A'} "
                         f"Qm {model.ORDERS[carrier['modulation']]} {4 if carrier['prg_4rb'] else 2}-RB PRGs x "
                         f"{carrier['num_prg']} (first {carrier['first_rbs']}, last {carrier['last_rbs']} RBs), "
                         f"data REs per RB {symbols}, PT-RS symbols {carrier['ptrs_symbols']:04x} "
                         f"K {4 if carrier['ptrs_k4'] else 2} offsets {tuple(carrier['ptrs_offset'])}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Search the cycle model for the largest store and queue occupancy.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=120, help="random and family scenarios to start from")
    parser.add_argument("--climb", type=int, default=120, help="mutations per metric")
    parser.add_argument("--out", default=None, help="JSON file for the worst scenarios")
    parser.add_argument("--replay", default=None, help="evaluate the scenarios of a JSON file only")
    parser.add_argument("--start", default=None, help="climb from the scenarios of a JSON file")
    parser.add_argument("--metrics", default="bank,store,queue",
                        help="metrics to climb on: bank, store, queue, bankN for bank N alone, or full for cycles with a full bank")
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    families = ("random", "wide_a", "dense", "short", "fill", "burst")

    climbs = arguments.metrics.split(",")
    best = {metric: (None, None) for metric in set(METRICS) | set(climbs)}
    evaluations = 0
    failures = []

    def consider(scenario, label):
        nonlocal evaluations
        try:
            result = evaluate(scenario)
        except model.ModelError:
            return None
        evaluations += 1
        if broken(result):
            failures.append((label, scenario, result))
            print(f"search: {label}: overflow or fault, store full {result['store_full']}, queue overflows "
                  f"{result['queue_overflow']}, faults {result['faults'][:3]}, {result['missing']} words lost")
            for line in describe(scenario):
                print(f"search:   {line}")
        for metric in best:
            if best[metric][0] is None or score(result, metric) > score(best[metric][0], metric):
                best[metric] = (result, scenario)
        return result

    if arguments.replay:
        with open(arguments.replay) as handle:
            saved = json.load(handle)
        for metric in METRICS:
            consider(saved[metric], f"replay {metric}")
    elif arguments.start:
        with open(arguments.start) as handle:
            saved = json.load(handle)
        for metric, scenario in saved.items():
            consider(scenario, f"start {metric}")
    else:
        # the committed fill cases under each reader, then random and targeted starting points
        for number, (name, slot) in enumerate(committed_slots()):
            for reader in ("busy", "adversary"):
                scenario = {"slots": [slot], "reader": reader, "phase": number % 4, "idle": 0.3, "gap": 0.0,
                            "seed": number}
                consider(scenario, f"{name} slot {number} {reader}")
        for n in range(arguments.random):
            family = families[n % len(families)]
            consider(random_scenario(rng, family), f"start {n} {family}")
            if n % 40 == 39:
                print(f"search: {n + 1} starting scenarios, peaks bank {best['bank'][0]['peaks']['bank'][0]}, "
                      f"store {best['store'][0]['peaks']['store'][0]}, queue {best['queue'][0]['peaks']['queue'][0]}")

    if not arguments.replay:
        # climb from the best scenario of each metric, taking equal scores to move across plateaus
        for metric in climbs:
            current_result, current = best[metric]
            for n in range(arguments.climb):
                candidate = mutate(rng, current)
                result = consider(candidate, f"climb {metric} {n}")
                if result is not None and score(result, metric) >= score(current_result, metric):
                    current_result, current = result, candidate
            print(f"search: climb on {metric}: {score(current_result, metric)}")

    print(f"search: {evaluations} scenarios evaluated, seed {arguments.seed}")
    for metric in METRICS:
        result, scenario = best[metric]
        value, where = result["peaks"][metric]
        print(f"search: worst {metric}: {value} at {where}, bank peaks {result['bank_peaks']}")
        for line in describe(scenario):
            print(f"search:   {line}")
    if arguments.out:
        with open(arguments.out, "w") as handle:
            json.dump({metric: best[metric][1] for metric in best}, handle, indent=1)
    bank = best["bank"][0]["peaks"]["bank"][0]
    store = best["store"][0]["peaks"]["store"][0]
    queue = best["queue"][0]["peaks"]["queue"][0]
    print(f"search: largest occupancy found: bank {bank} of {bounds.BANK_ENTRIES}, store {store} of "
          f"{bounds.ENTRIES}, queue {queue} of {bounds.COMPLETIONS}")
    ok = not failures and evaluations > 0
    print("PASS" if ok else "FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
