#!/usr/bin/env python3
"""Judge every LLR word of a soft-bit overflow run against the overflow table."""

import argparse
import os
import re
import sys
from dataclasses import dataclass, field

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

import dmp_model as model  # noqa: E402

WORD_LLRS = model.WORD_LLRS
RING_WORDS = 1024
SHOWN = 8
CASES = os.path.join(ROOT, "tests", "cases")


def byte_mask(positions):
    value = 0
    for j in positions:
        value |= 0xFF << (8 * j)
    return value


def mask_positions(mask):
    return [j for j in range(WORD_LLRS) if mask >> j & 1]


# Expected words of one case with their slot, window and word index

@dataclass
class ExpectedWord:
    index: int
    slot: int
    window: int
    carrier: int
    occasion: int
    word: int
    data: int
    user: int
    last: int


@dataclass
class ModelWindow:
    index: int
    slot: int
    carrier: int
    owned: dict
    words: list = field(default_factory=list)


class CaseModel:
    def __init__(self, name, folder):
        inputs, meta, expected = model.read_case(folder)
        result = model.run_case(inputs)
        if [w.line() for w in result.words] != [w.line() for w in expected]:
            raise ValueError(f"the model's words differ from {folder}/expected.hex")
        self.name = name
        self.words = []
        self.windows = []
        self.owner = {}
        self.exceptions = {}
        for slot_number, slot in enumerate(result.slots):
            plan = slot.plan
            offset = len(self.windows)
            for number, window in enumerate(plan.windows):
                self.windows.append(ModelWindow(offset + number, slot_number, window.carrier,
                                                {o: r for o, r in window.owned.items()}))

            # arrival of every position, and the last RE of each window in arrival order
            arrival = {}
            last_re = {}
            beat_ends = {id(beat.res[-1]) for beat in plan.beats}
            for order, planned in enumerate(plan.res):
                prg = planned.prg
                qm = plan.carriers[prg.carrier].order
                for p in range(planned.position, planned.position + qm):
                    arrival[(prg.carrier, prg.occasion, p)] = order
                last_re[prg.window] = (order, planned, prg.carrier, prg.occasion, planned.position + qm - 1)

            # The word that holds the last LLR of a window's last RE is sent with the LLRs that arrived when
            # that RE ends its beat, its LLRs end before position 15, the word is not the carry word into the
            # next window and the RE is not the codeword's final RE
            for window, (order, planned, carrier, occasion, position) in last_re.items():
                word = position // WORD_LLRS
                total = plan.totals[(carrier, occasion)]
                owned = plan.windows[window].owned.get(occasion, range(0))
                if (position % WORD_LLRS == WORD_LLRS - 1 or id(planned) not in beat_ends or word not in owned
                        or position + 1 == total):
                    continue
                had = [j for j in range(WORD_LLRS)
                       if arrival.get((carrier, occasion, WORD_LLRS * word + j), order + 1) <= order]
                self.exceptions[(slot_number, carrier, occasion, word)] = had

            # words in output order
            for number, window in enumerate(plan.windows):
                for occasion, owned in window.owned.items():
                    for k in owned:
                        self.owner[(slot_number, window.carrier, occasion, k)] = len(self.words)
                        self.windows[offset + number].words.append(len(self.words))
                        self.words.append(ExpectedWord(len(self.words), slot_number, offset + number,
                                                       window.carrier, occasion, k, 0, 0, 0))
        if len(self.words) != len(expected):
            raise ValueError(f"{len(self.words)} words planned, {len(expected)} expected")
        for word, line in zip(self.words, expected):
            word.data, word.user, word.last = line.data, line.user, line.last
        self.slots = len(result.slots)


# Log parsing

EVENT = re.compile(r"^OVERFLOW (\w+) (\d+)(.*)$")
CASE_LOAD = re.compile(r"^case (\w+): \d+ slots, ")
CASE_STOP = re.compile(r"^case (\w+): stopped at beat")
CASE_DONE = re.compile(r"^case (\w+): \d+ beats, .*, (\d+) words, (\d+) mismatches")


def fields(text):
    result = {}
    for token in text.split():
        key, _, value = token.partition("=")
        result[key] = value.split(",")
    return result


@dataclass
class Segment:
    name: str
    line: int
    events: list = field(default_factory=list)
    stopped: bool = False
    done: bool = False


def read_log(path):
    preamble = []
    segments = []
    with open(path, errors="replace") as handle:
        for number, text in enumerate(handle, 1):
            text = text.rstrip("\n")
            m = CASE_LOAD.match(text)
            if m:
                segments.append(Segment(m.group(1), number))
                continue
            m = EVENT.match(text)
            if m:
                event = (m.group(1), int(m.group(2)), fields(m.group(3)), number, text)
                (segments[-1].events if segments else preamble).append(event)
                continue
            if segments and CASE_STOP.match(text):
                segments[-1].stopped = True
            if segments and CASE_DONE.match(text):
                segments[-1].done = True
    return preamble, segments


# Judging

class Judge:
    def __init__(self, run, cases_folder):
        self.run = run
        self.cases_folder = cases_folder
        self.models = {}
        self.verdicts = []
        self.writes = {}

    def say(self, text):
        print(f"WHITEBOX overflow {self.run}: {text}", flush=True)

    def verdict(self, text, passed):
        self.say(f"{text}: {'PASS' if passed else 'FAIL'}")
        self.verdicts.append(passed)

    def case_model(self, name):
        if name not in self.models:
            self.models[name] = CaseModel(name, os.path.join(self.cases_folder, name))
        return self.models[name]

    # Keep every ring address's writes across the whole run, resets included, since the SRAMs keep them
    def record_preamble(self, events):
        for kind, cycle, values, number, text in events:
            if kind == "write":
                self.record_write(cycle, values, number)

    def record_write(self, cycle, values, number):
        address = int(values["address"][0])
        self.writes.setdefault(address, []).append((cycle, int(values["data"][0], 16), number))

    def last_write(self, address, before):
        found = None
        for cycle, data, number in self.writes.get(address, []):
            if cycle < before:
                found = (cycle, data, number)
        return found

    def segment(self, seg):
        case = self.case_model(seg.name)
        self.say(f"case {seg.name} from log line {seg.line}: {len(case.words)} words in {case.slots} slots, "
                 f"{len(case.windows)} windows")
        problems = []
        instances = []
        takes = []
        reads = []
        delivered = []
        drops = []
        spills = []
        reset_after_accept = None

        # Follow the events in time order
        for kind, cycle, values, number, text in seg.events:
            if kind == "reset":
                reads.clear()
                if instances and reset_after_accept is None:
                    reset_after_accept = (cycle, number)
            elif kind == "accept":
                if reset_after_accept is not None:
                    problems.append(f"log line {number}: window accepted after the core reset at line "
                                    f"{reset_after_accept[1]} inside the case")
                    continue
                instances.append(dict(cycle=cycle, slot=int(values["slot"][0]), base=int(values["base"][0]),
                                      carrier=int(values["carrier"][0]),
                                      words=[int(v) for v in values["words"]],
                                      first=[int(v) for v in values["first"]], line=number))
            elif kind == "take":
                takes.append((cycle, int(values["carrier"][0]), [int(v) for v in values["words"]], number))
            elif kind == "write":
                self.record_write(cycle, values, number)
            elif kind == "read":
                reads.append((cycle, int(values["address"][0]), number))
            elif kind == "word":
                if not reads:
                    problems.append(f"log line {number}: word with no ring read before it")
                    read = (None, None, None)
                else:
                    read = reads.pop(0)
                delivered.append(dict(cycle=cycle, user=int(values["tuser"][0]), last=int(values["tlast"][0]),
                                      data=int(values["data"][0], 16), read=read, line=number, text=text))
            elif kind == "drop":
                drops.append((cycle, values, number, text))
            elif kind == "spill":
                spills.append((cycle, values, number, text))

        # The windows as the table accepted them and as the reader took them, against the model's plan
        plan_faults = []
        for n, instance in enumerate(instances):
            if n >= len(case.windows):
                plan_faults.append(f"log line {instance['line']}: window {n} beyond the model's {len(case.windows)}")
                continue
            window = case.windows[n]
            counts = [len(window.owned.get(o, range(0))) for o in (0, 1)]
            firsts = [window.owned[o].start if counts[o] else instance["first"][o] for o in (0, 1)]
            if instance["carrier"] != window.carrier or instance["words"] != counts or instance["first"] != firsts:
                plan_faults.append(f"log line {instance['line']}: window {n} carrier {instance['carrier']} words "
                                   f"{instance['words']} first {instance['first']}, the model has carrier "
                                   f"{window.carrier} words {counts} first {firsts}")
        self.verdict(f"case {seg.name}: {len(instances)} windows accepted as the model plans them", not plan_faults)
        for fault in plan_faults[:SHOWN]:
            self.say(f"  {fault}")
        read_windows = [w for w in case.windows if w.words]
        count_faults = []
        for n, (cycle, carrier, words, number) in enumerate(takes):
            if n >= len(read_windows):
                count_faults.append(f"log line {number}: window taken beyond the model's {len(read_windows)}")
                continue
            window = read_windows[n]
            counts = [len(window.owned.get(o, range(0))) for o in (0, 1)]
            if carrier != window.carrier or words != counts:
                count_faults.append(f"log line {number}: reader took carrier {carrier} with words {words}, the "
                                    f"model's window {window.index} (slot {window.slot}) has carrier "
                                    f"{window.carrier} with words {counts}")
        complete = seg.done and not seg.stopped
        if complete and len(takes) != len(read_windows):
            count_faults.append(f"{len(takes)} windows read, the model has {len(read_windows)}")
        self.verdict(f"case {seg.name}: word count of each of {len(takes)} windows read", not count_faults)
        for fault in count_faults[:SHOWN]:
            self.say(f"  {fault}")

        # Place every drop and spill on its word
        placing_faults = []
        hits = {}
        lost_words = {}

        def place(cycle, values, number, what):
            carrier = int(values["carrier"][0])
            occasion = int(values["occasion"][0])
            word = int(values["word"][0])
            table_slot = int(values["window"][0])
            if word % RING_WORDS != int(values["key"][0]):
                placing_faults.append(f"log line {number}: {what} word {word} does not match its key")
                return None
            for n in range(len(instances) - 1, -1, -1):
                instance = instances[n]
                if instance["cycle"] >= cycle or instance["slot"] != table_slot:
                    continue
                first = instance["first"][occasion]
                if instance["carrier"] == carrier and first <= word <= first + instance["words"][occasion]:
                    slot = case.windows[n].slot
                    owner = case.owner.get((slot, carrier, occasion, word))
                    if owner is None:
                        placing_faults.append(f"log line {number}: {what} word {word} of carrier {carrier} "
                                              f"occasion {occasion} is no word of slot {slot}")
                    return owner
            placing_faults.append(f"log line {number}: {what} matches no accepted window of table slot "
                                  f"{table_slot}")
            return None

        for cycle, values, number, text in drops:
            owner = place(cycle, values, number, "drop")
            if owner is None:
                continue
            word = case.words[owner]
            mask = int(values["mask"][0], 16)
            data = int(values["data"][0], 16)
            if data != word.data & byte_mask(mask_positions(mask)):
                placing_faults.append(f"log line {number}: dropped LLRs differ from the model's word {owner}")
            hits.setdefault(owner, []).append(dict(cycle=cycle, channel=int(values["channel"][0]), mask=mask,
                                  outcome=values["outcome"][0], lost_free=int(values["lost_free"][0]),
                                  writes=int(values["writes"][0], 2),
                                  line=number, text=text))
        for cycle, values, number, text in spills:
            owner = place(cycle, values, number, "spill")
            if owner is not None:
                lost_words.setdefault(owner, []).append(dict(cycle=cycle, line=number, text=text))
        self.verdict(f"case {seg.name}: {len(drops)} dropped writes and {len(spills)} spilled completions "
                     f"placed on the model's words, dropped LLRs equal to the model's", not placing_faults)
        for fault in placing_faults[:SHOWN]:
            self.say(f"  {fault}")

        # Which words the overflow may change, and how
        first_hit_slot = min((case.words[n].slot for n in list(hits) + list(lost_words)), default=None)

        # Judge every delivered word
        word_faults = list(problems)
        differing = 0
        tally = {}
        rows = {}
        later = [0, 0]
        for n, got in enumerate(delivered):
            if n >= len(case.words):
                word_faults.append(f"log line {got['line']}: word {n} beyond the model's {len(case.words)}")
                continue
            word = case.words[n]
            differing += (got["data"], got["user"], got["last"]) != (word.data, word.user, word.last)
            word_hits = hits.get(n, [])
            word_spills = lost_words.get(n, [])
            where = (f"word {n} (slot {word.slot}, window {word.window}, carrier {word.carrier} occasion "
                     f"{word.occasion} index {word.word}) at cycle {got['cycle']}, log line {got['line']}")
            if got["user"] != word.user or got["last"] != word.last:
                word_faults.append(f"{where}: tuser {got['user']} tlast {got['last']}, the model has tuser "
                                   f"{word.user} tlast {word.last}")
                continue
            read_cycle, address, read_line = got["read"]
            ring = self.last_write(address, read_cycle) if address is not None else None
            if ring is not None and ring[1] != got["data"]:
                word_faults.append(f"{where}: differs from the ring word at address {address} as last written "
                                   f"(log line {ring[2]})")
                continue
            owner_instance = instances[word.window] if word.window < len(instances) else None
            stale = None
            if owner_instance is not None and address is not None:
                stale = self.last_write(address, owner_instance["cycle"])
            lost = 0
            for hit in word_hits:
                lost |= hit["mask"]
            zeros = word.data & ~byte_mask(mask_positions(lost))

            # the situation that the table gives
            if word_spills:
                situation = "completion queue full"
                allowed = ["stale"]
            elif not word_hits:
                situation = "no loss"
                allowed = ["exact"]
            else:
                # The free lost entries are offered in channel order to every word that the cycle writes into
                # the store, so a drop that kept none while one was left for its channel is in the second row
                third = False
                passed_over = []
                for hit in word_hits:
                    if hit["outcome"] != "none":
                        continue
                    earlier = bin(hit["writes"] & ((1 << hit["channel"]) - 1)).count("1")
                    if hit["lost_free"] > earlier:
                        passed_over.append(hit)
                    else:
                        third = True
                key = (word.slot, word.carrier, word.occasion, word.word)
                if third and key in case.exceptions:
                    situation = "no lost entry offered, the word that holds its window's last LLR"
                    allowed = ["had"]
                elif third:
                    situation = "no lost entry offered"
                    allowed = ["stale"]
                elif passed_over:
                    situation = (f"a lost entry offered, {passed_over[0]['lost_free']} free at the drop on log "
                                 f"line {passed_over[0]['line']}, yet the drop kept none")
                    allowed = ["zeros"]
                else:
                    situation = "lost LLRs kept or completing their word"
                    allowed = ["zeros"]
            rows[situation.split(",")[0]] = rows.get(situation.split(",")[0], 0) + 1
            values = {"exact": word.data, "zeros": zeros}
            had = case.exceptions.get((word.slot, word.carrier, word.occasion, word.word))
            if had is not None:
                values["had"] = word.data & byte_mask(had) & ~byte_mask(mask_positions(lost))
            if stale is not None:
                values["stale"] = stale[1]
            found = [name for name in ("exact", "zeros", "had", "stale") if values.get(name) == got["data"]]
            if stale is None and address is not None:
                found.append("unwritten")
                if "stale" in allowed:
                    allowed = allowed + ["unwritten"]
            good = [name for name in found if name in allowed]
            label = good[0] if good else (found[0] if found else "other")
            tally[(word.slot, label)] = tally.get((word.slot, label), 0) + 1
            if first_hit_slot is not None and word.slot > first_hit_slot and not word_hits and not word_spills:
                later[0] += 1
                later[1] += label == "exact"
            if not good:
                detail = [f"{where}: {label}, the table allows {' or '.join(allowed)} ({situation})",
                          f"    expected {word.data:032x}", f"    got      {got['data']:032x}"]
                if "zeros" in allowed or "had" in allowed:
                    detail.append(f"    allowed  {values[allowed[0]]:032x}")
                if stale is not None:
                    detail.append(f"    stale    {stale[1]:032x} (log line {stale[2]})")
                detail += [f"    {hit['text']}" for hit in word_hits] + [f"    {s['text']}" for s in word_spills]
                word_faults.append("\n".join(detail))

        # Report per slot
        for slot in range(case.slots):
            counts = {label: number for (s, label), number in tally.items() if s == slot}
            if counts:
                text = ", ".join(f"{number} {label}" for label, number in sorted(counts.items()))
                self.say(f"case {seg.name} slot {slot}: {sum(counts.values())} words: {text}")
        hit_rows = {name: number for name, number in rows.items() if name != "no loss"}
        if hit_rows:
            self.say(f"case {seg.name}: words by situation: "
                     + ", ".join(f"{number} {name}" for name, number in sorted(hit_rows.items())))
        if complete and len(delivered) != len(case.words):
            word_faults.append(f"{len(delivered)} words delivered, the model has {len(case.words)}")
        self.verdict(f"case {seg.name}: {len(delivered)} words as the overflow table allows", not word_faults)
        for fault in word_faults[:SHOWN]:
            self.say(f"  {fault}")
        if len(word_faults) > SHOWN:
            self.say(f"  and {len(word_faults) - SHOWN} more")
        if first_hit_slot is not None and first_hit_slot + 1 < case.slots:
            self.verdict(f"case {seg.name}: words of slots after slot {first_hit_slot} that no loss of their own "
                         f"slot hit: {later[1]} of {later[0]} exact", later[0] == later[1])
        return dict(case=case, instances=instances, delivered=delivered, reset=reset_after_accept,
                    hits=hits, lost_words=lost_words, complete=complete, differing=differing)


def judge(log, run, cases_folder, reset=False, same_keys=False):
    j = Judge(run, cases_folder)
    try:
        preamble, segments = read_log(log)
    except OSError as error:
        j.verdict(f"cannot read {log}: {error}", False)
        return False
    j.record_preamble(preamble)
    if not any(event[0] == "word" for seg in segments for event in seg.events):
        j.verdict("no word in the trace (probe missing or run ended early)", False)
        return False
    results = []
    for seg in segments:
        try:
            results.append(j.segment(seg))
        except (OSError, ValueError, model.ModelError) as error:
            j.verdict(f"case {seg.name}: cannot build the model's words: {error}", False)
            results.append(None)
    hits = sum(len(r["hits"]) + len(r["lost_words"]) for r in results if r)
    j.verdict(f"{hits} dropped writes and spilled completions seen in the trace", hits > 0)

    # Every error of the testbench is a differing word or the STATUS of a whole case that lost LLRs
    explained = sum(r["differing"] + (1 if r["complete"] and (r["hits"] or r["lost_words"]) else 0)
                    for r in results if r)
    counted = re.findall(r"^(\d+) errors at ", open(log, errors="replace").read(), re.M)
    j.verdict(f"testbench errors {counted[-1] if counted else 'not reported'}, {explained} from differing words "
              f"and the STATUS of cases with losses", bool(counted) and int(counted[-1]) == explained)

    # A core reset in the middle of a slot that had lost LLRs, then a case that completes exactly
    if reset:
        found = None
        for n, result in enumerate(results):
            if not result or not result["reset"]:
                continue
            cycle = result["reset"][0]
            hit_slots = [result["case"].words[n].slot for n, found in list(result["hits"].items())
                         + list(result["lost_words"].items()) if any(h["cycle"] < cycle for h in found)]
            later = [r for r in results[n + 1:] if r and r["complete"]]
            if hit_slots and later:
                slot = max(hit_slots)
                cut = len(result["delivered"]) < max(w.index for w in result["case"].words if w.slot == slot) + 1
                if cut:
                    found = (cycle, slot, result["case"].name, later[0]["case"].name)
                    break
        j.verdict("core reset inside a slot after its losses and before its last word, then a whole case"
                  + (f": cycle {found[0]}, slot {found[1]} of {found[2]}, then {found[3]}" if found else ""),
                  found is not None)

    # The slot after the one with losses has words with the same keys
    if same_keys:
        shared = None
        for result in results:
            if not result or not result["hits"]:
                continue
            case = result["case"]
            hit_words = [case.words[n] for n in result["hits"]]
            for slot in sorted({w.slot for w in hit_words}):
                keys = {(w.carrier, w.occasion, w.word % RING_WORDS) for w in hit_words if w.slot == slot}
                following = {(w.carrier, w.occasion, w.word % RING_WORDS) for w in case.words if w.slot == slot + 1}
                if keys and keys <= following:
                    shared = (case.name, slot, len(keys))
                    break
            if shared:
                break
        j.verdict("the next slot has the keys of every word that lost LLRs"
                  + (f": case {shared[0]} slot {shared[1]}, {shared[2]} keys" if shared else ""), shared is not None)

    passed = bool(j.verdicts) and all(j.verdicts)
    j.say(f"words {'PASS' if passed else 'FAIL'}")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("run")
    parser.add_argument("--cases", default=CASES)
    parser.add_argument("--reset", action="store_true", help="expect a core reset inside a slot with losses")
    parser.add_argument("--same-keys", action="store_true", help="expect a next slot with the same word keys")
    args = parser.parse_args()
    return 0 if judge(args.log, args.run, args.cases, args.reset, args.same_keys) else 1


if __name__ == "__main__":
    sys.exit(main())
