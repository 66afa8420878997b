#!/usr/bin/env python3
# Staging store, completion queue and SRAM register occupancy over random slot plans, with a busy reader

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import softbit_vectors as vectors  # noqa: E402

model = vectors.model
WORD = 16
FULL = 0xFFFF
RING = 1024
BANKS = 3
BANK_ENTRIES = 9
ENTRIES = BANKS * BANK_ENTRIES
COMPLETIONS = 5


class Fragment:
    def __init__(self, slot, carrier, occasion, word, mask, window, address=None):
        self.slot = slot
        self.address = address
        self.word = (carrier, occasion, word)
        self.key = (carrier, occasion, word % RING)
        self.mask = mask
        self.window = window


def place(re, order, total):
    """Mask of one RE in a 32-slot window from its position modulo 16, with the final RE's padding."""
    start = re.position % WORD
    stop = start + order
    mask = ((1 << order) - 1) << start
    if re.position + order == total:
        end = 32 if stop > WORD else WORD
        mask |= ((1 << end) - 1) & ~((1 << stop) - 1)
    return mask


def beat_fragments(slot, beat, plan, carriers, address_of):
    """The crossbar's four fragments of a beat, None where not valid."""
    lanes = []
    for re in beat.res:
        prg = re.prg
        order = carriers[prg.carrier].order
        total = plan.totals[(prg.carrier, prg.occasion)]
        lanes.append((prg, re.position, order, place(re, order, total)))
    prg0, position0, order0, mask0 = lanes[0]
    continues = False
    if len(lanes) == 2:
        prg1, position1, order1, mask1 = lanes[1]
        continues = (prg1.carrier == prg0.carrier and prg1.occasion == prg0.occasion
                     and prg1.window == prg0.window and position1 == position0 + order0)
        if continues:
            mask0 |= (mask1 & FULL) << WORD if (position1 >> 4) != (position0 >> 4) else mask1
    fragments = [None] * 4
    word0 = position0 // WORD
    fragments[0] = Fragment(slot, prg0.carrier, prg0.occasion, word0, mask0 & FULL, prg0.window)
    if mask0 >> WORD:
        fragments[1] = Fragment(slot, prg0.carrier, prg0.occasion, word0 + 1, mask0 >> WORD, prg0.window)
    if len(lanes) == 2 and not continues:
        word1 = position1 // WORD
        fragments[2] = Fragment(slot, prg1.carrier, prg1.occasion, word1, mask1 & FULL, prg1.window)
        if mask1 >> WORD:
            fragments[3] = Fragment(slot, prg1.carrier, prg1.occasion, word1 + 1, mask1 >> WORD, prg1.window)
    for fragment in fragments:
        if fragment is not None:
            fragment.address = address_of[(slot, fragment.word)]
    return fragments


class Store:
    """Cycle model of the staging store, its completion queue and the four SRAM write registers."""

    def __init__(self):
        self.entries = [None] * ENTRIES
        self.open = None
        self.completions = []
        self.held = [False] * 4
        self.slot_direct = []
        self.slot_completions = []
        self.written = {}
        self.peak_entries = 0
        self.peak_bank = 0
        self.peak_banks = [0] * BANKS
        self.peak_completions = 0
        self.store_full = 0
        self.bank_clashes = 0
        self.completion_overflow = 0
        self.direct_words = 0
        self.drained_words = 0
        self.faults = []

    def fault(self, text):
        if len(self.faults) < 10:
            self.faults.append(text)

    def write_word(self, slot, key, mask):
        if mask != FULL:
            self.fault(f"word {key} of slot {slot} written with mask {mask:04x}")
        if (slot, key) in self.written:
            self.fault(f"word {key} of slot {slot} written twice")
        self.written[(slot, key)] = True

    def step(self, fragments, read_sram):
        # SRAM registers, the whole word of the last cycle and the oldest complete word
        room = [not self.held[s] or read_sram != s for s in range(4)]
        pop = [self.held[s] and read_sram != s for s in range(4)]
        push = [False] * 4
        for sram in self.slot_direct:
            if push[sram]:
                self.fault("two whole words for one SRAM")
            push[sram] = True
        drained = None
        if self.completions:
            group, sram, slot, key, mask = self.completions[0]
            if sram not in self.slot_direct and room[sram]:
                drained = self.completions.pop(0)
                push[sram] = True
                self.drained_words += 1
                self.write_word(slot, key, mask)
        free = [room[s] and not push[s] for s in range(4)]
        self.held = [(self.held[s] and not pop[s]) or push[s] for s in range(4)]

        # an open word that its pieces complete closes at once and joins no fragment
        o = self.open
        open_pieces = []
        open_full = False
        if o is not None:
            open_pieces = [e for e, entry in enumerate(self.entries)
                           if entry and not entry["complete"] and entry["key"] == o["key"]]
            stored = 0
            for e in open_pieces:
                stored |= self.entries[e]["mask"]
            open_full = (o["mask"] | stored) == FULL

        # group the fragments and the open word by word
        f = fragments
        v = [x is not None for x in f]
        same02 = v[0] and v[2] and f[0].key == f[2].key
        same12 = v[1] and v[2] and f[1].key == f[2].key
        alone2 = v[2] and not same02 and not same12
        joinable = o is not None and not open_full
        open_to0 = joinable and v[0] and o["key"] == f[0].key
        open_to1 = joinable and v[1] and o["key"] == f[1].key
        open_to2 = joinable and alone2 and o["key"] == f[2].key
        busy = v[0] or v[2]
        open_alone = open_full or (o is not None and busy and not (open_to0 or open_to1 or open_to2))
        if v[3]:
            if f[3].key in (f[0].key, f[1].key if v[1] else None, o["key"] if o else None):
                self.fault(f"run 1 second word {f[3].key} shared")
            if f[3].mask == FULL:
                self.fault(f"run 1 second word {f[3].key} complete")
            if any(e and not e["complete"] and e["key"] == f[3].key for e in self.entries):
                self.fault(f"run 1 second word {f[3].key} found in the store")
        if open_alone and v[2]:
            self.fault("open word and run 1 both on channel C")

        # the low bits of the word index must never join two different words
        pairs = [(same02, f[0], f[2]), (same12, f[1], f[2])]
        if o is not None:
            pairs += [(open_to0, f[0], o), (open_to1, f[1], o), (open_to2, f[2], o)]
        for joined, fragment, other in pairs:
            if not joined:
                continue
            word = other.word if isinstance(other, Fragment) else other["word"]
            if fragment.word != word:
                self.fault(f"words {fragment.word} and {word} joined by the low bits of their index")
        channels = [None] * 3
        if v[0]:
            mask = f[0].mask | (o["mask"] if open_to0 else 0) | (f[2].mask if same02 else 0)
            channels[0] = {"key": f[0].key, "word": f[0].word, "mask": mask, "slot": f[0].slot,
                           "address": f[2].address if same02 else f[0].address}
        if v[1]:
            mask = f[1].mask | (o["mask"] if open_to1 else 0) | (f[2].mask if same12 else 0)
            channels[1] = {"key": f[1].key, "word": f[1].word, "mask": mask, "slot": f[1].slot,
                           "address": f[2].address if same12 else f[1].address}
        if open_alone:
            channels[2] = {"key": o["key"], "word": o["word"], "mask": o["mask"], "slot": o["slot"],
                           "address": o["address"]}
        elif alone2:
            mask = f[2].mask | (o["mask"] if open_to2 else 0)
            channels[2] = {"key": f[2].key, "word": f[2].word, "mask": mask, "slot": f[2].slot,
                           "address": f[2].address}

        # compare with the pieces of part words
        hits = [[], [], []]
        full = [False] * 3
        for c, channel in enumerate(channels):
            if channel is None:
                continue
            stored = 0
            for e, entry in enumerate(self.entries):
                if c == 2 and open_alone and e not in open_pieces:
                    continue
                if c < 2 or not open_alone:
                    if open_full and e in open_pieces:
                        continue
                if entry and not entry["complete"] and entry["key"] == channel["key"]:
                    if entry["slot"] != channel["slot"]:
                        self.fault(f"word {channel['key']} joined across slots")
                    if entry["word"] != channel["word"]:
                        self.fault(f"words {entry['word']} and {channel['word']} joined by the low bits of their index")
                    if entry["mask"] & channel["mask"]:
                        self.fault(f"word {channel['key']} filled twice")
                    hits[c].append(e)
                    stored |= entry["mask"]
            channel["stored"] = stored
            full[c] = (channel["mask"] | stored) == FULL

        # the word that stays open, and the words that close
        last = [v[0] and not v[1] and not v[2], v[1] and not v[2], v[2] and not v[3], v[3]]
        reach_end = any(last[i] and f[i].mask >> 15 for i in range(4))
        candidate = [last[0] or (last[2] and same02), last[1] or (last[2] and same12), last[2] and alone2]
        keep_open = busy and not reach_end and not any(
            candidate[c] and channels[c]["mask"] == FULL for c in range(3))
        close = [channels[c] is not None and not (candidate[c] and keep_open) for c in range(3)]
        direct = [False, False]
        for c in range(2):
            if close[c] and channels[c]["mask"] == FULL:
                direct[c] = free[channels[c]["address"] % 4]
        write = [close[0] and not direct[0], close[1] and not direct[1], close[2]]

        # Each bank takes one write a cycle: merges into the first piece of a word first, in channel
        # order, then new pieces in the unclaimed banks with the most free entries.
        counts = [sum(1 for e in range(b * BANK_ENTRIES, (b + 1) * BANK_ENTRIES) if self.entries[e] is None)
                  for b in range(BANKS)]
        claimed = set()
        target = [None] * 3
        merged = [False] * 3
        for c in range(3):
            if write[c] and hits[c] and hits[c][0] // BANK_ENTRIES not in claimed:
                target[c] = hits[c][0]
                merged[c] = True
                claimed.add(hits[c][0] // BANK_ENTRIES)
        for c in range(3):
            if not write[c] or merged[c]:
                continue
            bank = min((b for b in range(BANKS) if b not in claimed), key=lambda b: (-counts[b], b))
            claimed.add(bank)
            spare = [e for e in range(bank * BANK_ENTRIES, (bank + 1) * BANK_ENTRIES) if self.entries[e] is None]
            if spare:
                target[c] = spare[0]
                if hits[c]:
                    self.bank_clashes += 1
            else:
                self.store_full += 1
                self.fault(f"bank {bank} full with {ENTRIES - sum(counts)} entries in use")

        # pieces, completions and the whole word for the next cycle
        next_completions = []
        for c in range(3):
            if target[c] is None:
                continue
            channel = channels[c]
            if merged[c]:
                self.entries[target[c]]["mask"] |= channel["mask"]
                group = hits[c]
            else:
                self.entries[target[c]] = {"key": channel["key"], "word": channel["word"], "mask": channel["mask"],
                                           "slot": channel["slot"], "complete": False}
                group = hits[c] + [target[c]]
            if full[c]:
                for e in group:
                    self.entries[e]["complete"] = True
                sram = channel["address"] % 4
                next_completions.append((group, sram, channel["slot"], channel["word"], channel["mask"] | channel["stored"]))
        self.slot_direct = []
        for c in range(2):
            if direct[c]:
                self.slot_direct.append(channels[c]["address"] % 4)
                self.direct_words += 1
                self.write_word(channels[c]["slot"], channels[c]["word"], channels[c]["mask"])
        if drained is not None:
            for e in drained[0]:
                self.entries[e] = None
        self.completions += self.slot_completions
        if len(self.completions) > COMPLETIONS:
            self.completion_overflow += 1
            self.fault(f"{len(self.completions)} complete words waiting")
        self.slot_completions = next_completions

        # the open word
        if not busy and open_full:
            self.open = None
        if busy:
            if not keep_open:
                self.open = None
            elif v[3]:
                self.open = {"key": f[3].key, "word": f[3].word, "mask": f[3].mask, "slot": f[3].slot,
                             "address": f[3].address}
            else:
                c = candidate.index(True)
                self.open = dict(channels[c])

        # occupancy
        in_use = sum(1 for entry in self.entries if entry)
        self.peak_entries = max(self.peak_entries, in_use)
        for b in range(BANKS):
            used = sum(1 for e in range(b * BANK_ENTRIES, (b + 1) * BANK_ENTRIES) if self.entries[e])
            self.peak_bank = max(self.peak_bank, used)
            self.peak_banks[b] = max(self.peak_banks[b], used)
        self.peak_completions = max(self.peak_completions, len(self.completions))


def slot_words(plan, slot, address_of, counter):
    """Give each owned word its ring address, windows taking the ring in order."""
    for window in plan.windows:
        for occasion in (0, 1):
            for k in window.owned.get(occasion, ()):
                address_of[(slot, (window.carrier, occasion, k))] = counter % RING
                counter += 1
    return counter


def part_peak(plan, carriers):
    """Peak of words with some but not all of their positions in, at beat boundaries."""
    filled_by = {key: [0] * total for key, total in plan.totals.items()}
    for number, beat in enumerate(plan.beats):
        for re in beat.res:
            key = (re.prg.carrier, re.prg.occasion)
            order = carriers[re.prg.carrier].order
            filled_by[key][re.position:re.position + order] = [number] * order
    change = [0] * (len(plan.beats) + 1)
    for key, total in plan.totals.items():
        for k in range((total + WORD - 1) // WORD):
            beats = [filled_by[key][p] for p in range(WORD * k, min(WORD * k + WORD, total))]
            change[min(beats)] += 1
            change[max(beats)] -= 1
    part = 0
    peak = 0
    for delta in change:
        part += delta
        peak = max(peak, part)
    return peak


def slot_mix(rng, number):
    """Carrier contexts of one slot: random, dense short PRGs, 1-RB end PRGs of three REs, four tiny
    allocations, or one wide scheme A allocation beside three tiny scheme B ones."""
    kind = number % 5
    count = rng.randint(1, 4)
    fixed = {}
    if kind == 0:
        fixed = {"modulation": rng.choice((2, 3)), "prg_4rb": False, "ptrs_symbols": 0x3FFF,
                 "data_res": tuple(rng.choice((0, 4, 5)) for _ in range(14))}
    if kind == 1:
        fixed = {"modulation": rng.randrange(2), "first_rbs": 1, "last_rbs": 1,
                 "num_prg": rng.randint(2, 20)}
    tiny = {"first_rbs": 1, "last_rbs": 1, "prg_4rb": False, "ptrs_symbols": 0x3FFF,
            "data_res": tuple(rng.choice((4, 4, 5)) for _ in range(14))}
    if kind == 2:
        count = 4
        scheme_b = rng.random() < 0.3
        fixed = dict(tiny, modulation=rng.randrange(4), scheme_b=scheme_b,
                     num_prg=rng.randint(2 if scheme_b else 1, 3))
    if kind == 3:
        wide = {"scheme_b": False, "modulation": rng.randrange(2), "prg_4rb": False,
                "num_prg": rng.randint(16, 40), "data_res": tiny["data_res"]}
        carriers = [vectors.carrier(rng, **wide)]
        for _ in range(3):
            carriers.append(vectors.carrier(rng, **dict(tiny, modulation=0, scheme_b=True, num_prg=2)))
        return [vectors.fix(c) for c in carriers]
    return [vectors.fix(c) for c in vectors.slot(rng, count, **fixed)]


def main():
    parser = argparse.ArgumentParser(description="Measure staging store and queue occupancy.")
    parser.add_argument("--slots", type=int, default=300)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)

    address_of = {}
    counter = 0
    cycle = 0
    part = 0
    words = 0
    store = Store()
    for number in range(arguments.slots):
        carriers = slot_mix(rng, number)
        plan = model.plan_slot(carriers)
        counter = slot_words(plan, number, address_of, counter)
        words += sum(len(window.owned.get(o, ())) for window in plan.windows for o in (0, 1))
        part = max(part, part_peak(plan, carriers))
        gap_rate = 0.0 if number % 3 else 0.1
        for beat in plan.beats:
            while rng.random() < gap_rate:
                store.step([None] * 4, cycle % 4)
                cycle += 1
            store.step(beat_fragments(number, beat, plan, carriers, address_of), cycle % 4)
            cycle += 1
        if number % 50 == 49:
            print(f"bounds: {number + 1} slots, store peak {store.peak_entries}, "
                  f"{store.peak_completions} complete words waiting at most")
    for _ in range(64):
        store.step([None] * 4, cycle % 4)
        cycle += 1

    missing = words - len(store.written)
    print(f"bounds: {arguments.slots} slots, {cycle} cycles, {words} words, {store.direct_words} straight "
          f"to the SRAMs, {store.drained_words} drained, {missing} never written")
    print(f"bounds: part words at most {part} at a beat boundary")
    print(f"bounds: store peak {store.peak_entries} pieces of {ENTRIES} entries, bank peak {store.peak_bank} "
          f"of {BANK_ENTRIES}, {store.bank_clashes} second pieces for a bank clash, {store.store_full} pieces without an entry")
    print(f"bounds: completion queue peak {store.peak_completions} of {COMPLETIONS}, "
          f"{store.completion_overflow} overflows")
    for text in store.faults:
        print(f"bounds: fault: {text}")
    ok = not store.faults and missing == 0 and store.store_full == 0 and store.completion_overflow == 0
    print("PASS" if ok else "FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
