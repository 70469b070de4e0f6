# ----------------------------------------------------------------------------
# write_rate.py  Write engine operations, interlock and rate
# ----------------------------------------------------------------------------

import random
from collections import namedtuple

import numpy as np

from output_function import combine, mother_log2, saturate

BEAT_LLRS = 32
WORD_LLRS = 8
WRITE_BACK_DELAY = 3

Operation = namedtuple("Operation", "beat pass_index group words half banks")

TRAFFIC_CASES = (
    [(length, length) for length in (8, 16, 24, 32, 96, 120, 128, 4104, 5000, 6152, 8192)]
    + [(length, 4 * length) for length in (8, 16, 24, 32, 96, 120, 128, 4104, 5000, 6152, 8192)]
    + [(4096, 4864), (1024, 3072), (8192, 16384)]
)


# ----------------------------------------------------------------------------
# Operations
# ----------------------------------------------------------------------------

# One operation for each piece of a beat that falls in one write group and one
# pass. With joined set, pieces of one group and pass in consecutive beats form
# a single operation, issued once the later beat is in.
def operations(length, count, bank_hash, joined=False):
    n = mother_log2(length)
    pieces = []
    for first in range(0, count, WORD_LLRS):
        beat = first // BEAT_LLRS
        pass_index = first // length
        position = first % length
        group = position // BEAT_LLRS
        word = position // WORD_LLRS
        same_piece = (pieces and pieces[-1][1] == pass_index and pieces[-1][2] == group
                      and (joined or pieces[-1][0] == beat))
        if same_piece:
            pieces[-1][0] = beat
            pieces[-1][3].append(word)
        else:
            pieces.append([beat, pass_index, group, [word]])

    result = []
    for beat, pass_index, group, words in pieces:
        banks = bank_hash.bank(np.array(words) * WORD_LLRS, n)
        halves = set((banks >> 2).tolist())
        result.append(Operation(beat, pass_index, group, tuple(words), halves.pop(), tuple(banks.tolist())))
    return result


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------

# A first-pass operation writes in its issue cycle. A later-pass operation
# reads in cycle t and writes back in t+3. An operation is held while its half
# is the half written back in that cycle, or while a write-back of its own
# group is still to come.
class WriteEngine:
    def __init__(self):
        self.write_backs = {}
        self.last_write_back = {}
        self.holds_half = 0
        self.holds_group = 0

    def held(self, operation, cycle):
        pending = self.write_backs.get(cycle)
        if pending is not None and pending.half == operation.half:
            self.holds_half += 1
            return True
        if self.last_write_back.get(operation.group, -1) >= cycle:
            self.holds_group += 1
            return True
        return False

    def issue(self, operation, cycle):
        if operation.pass_index > 0:
            self.write_backs[cycle + WRITE_BACK_DELAY] = operation
            self.last_write_back[operation.group] = cycle + WRITE_BACK_DELAY
        self.write_backs.pop(cycle - 1, None)


# Runs one block through the engine with beat b arriving in cycle arrival[b].
# Memory contents and bank use are tracked cycle by cycle, so a stale read or
# two accesses to one bank in a cycle show up as errors.
def run_block(length, count, bank_hash, arrival, joined=False, soft_bits=None):
    engine = WriteEngine()
    operation_list = operations(length, count, bank_hash, joined)
    memory = np.zeros(length, dtype=np.int64)
    reads = {}
    bank_use = {}
    errors = 0

    def use(cycle, banks):
        nonlocal errors
        used = bank_use.setdefault(cycle, set())
        if used & set(banks):
            errors += 1
        used.update(banks)

    def write_back_until(cycle):
        for write_cycle in sorted(key for key in reads if key <= cycle):
            operation, values = reads.pop(write_cycle)
            for word, value in zip(operation.words, values):
                memory[word * WORD_LLRS:(word + 1) * WORD_LLRS] = value
            use(write_cycle, operation.banks)

    cycle = 0
    first_issue = None
    for operation in operation_list:
        cycle = max(cycle, arrival[operation.beat])
        while True:
            write_back_until(cycle - 1)
            if not engine.held(operation, cycle):
                break
            cycle += 1
        engine.issue(operation, cycle)
        if first_issue is None:
            first_issue = cycle

        incoming = []
        for word in operation.words:
            first = operation.pass_index * length + word * WORD_LLRS
            piece = soft_bits[first:first + WORD_LLRS] if soft_bits is not None else np.zeros(WORD_LLRS)
            incoming.append(np.asarray(piece, dtype=np.int64))
        if operation.pass_index == 0:
            for word, piece in zip(operation.words, incoming):
                memory[word * WORD_LLRS:(word + 1) * WORD_LLRS] = saturate(piece)
            use(cycle, operation.banks)
        else:
            stored = [memory[word * WORD_LLRS:(word + 1) * WORD_LLRS].copy() for word in operation.words]
            sums = [saturate(old + new) for old, new in zip(stored, incoming)]
            reads[cycle + WRITE_BACK_DELAY] = (operation, sums)
            use(cycle, operation.banks)
        cycle += 1

    last_issue = cycle - 1
    write_back_until(cycle + WRITE_BACK_DELAY)
    if soft_bits is not None:
        expected = combine(length, soft_bits)
        written = min(length, count)
        if not np.array_equal(memory[:written], expected[:written]):
            errors += 1
    return {
        "operations": len(operation_list),
        "holds_half": engine.holds_half,
        "holds_group": engine.holds_group,
        "first_issue": first_issue,
        "last_issue": last_issue,
        "errors": errors,
    }


def beats_of(count):
    return -(-count // BEAT_LLRS)


def steady_rate(length, count, bank_hash, joined=False):
    beats = beats_of(count)
    result = run_block(length, count, bank_hash, list(range(beats)), joined)
    result["cycles"] = result["last_issue"] - result["first_issue"] + 1
    result["per_beat"] = result["cycles"] / beats
    return result


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def report(lines, bank_hash):
    failures = 0
    lines.append("Write engine")
    lines.append("=" * 78)
    lines.append("")
    lines.append("Beats arrive one a cycle. 'ops' is operations per beat, 'half' and")
    lines.append("'group' count holds by cause, and 'cyc/bt' is engine cycles from the")
    lines.append("first issue to the last, over beats. The spec rule splits every beat at")
    lines.append("group and pass boundaries. The joined rule merges the two pieces of one")
    lines.append("group that a misaligned pass spreads over consecutive beats, so each")
    lines.append("group and pass takes one operation.")
    lines.append("Bank map: %s." % ", ".join(bank_hash.formula()))
    lines.append("")
    lines.append("%20s | %-26s | %-26s" % ("", "spec rule", "joined rule"))
    lines.append("%6s %6s %6s | %5s %5s %6s %7s | %5s %5s %6s %7s" % (
        "N", "E", "beats", "ops", "half", "group", "cyc/bt", "ops", "half", "group", "cyc/bt"))
    lines.append("-" * 78)
    summary = {}
    for length, count in TRAFFIC_CASES:
        beats = beats_of(count)
        spec = steady_rate(length, count, bank_hash)
        joined = steady_rate(length, count, bank_hash, joined=True)
        summary[(length, count)] = spec["per_beat"]
        lines.append("%6d %6d %6d | %5.2f %5d %6d %7.3f | %5.2f %5d %6d %7.3f" % (
            length, count, beats, spec["operations"] / beats, spec["holds_half"], spec["holds_group"],
            spec["per_beat"], joined["operations"] / beats, joined["holds_half"], joined["holds_group"],
            joined["per_beat"]))
    lines.append("")

    # Exact sums and no bank collision, with stream bubbles
    lines.append("Interlock check with random soft bits and one bubble in four on the")
    lines.append("stream. Memory after the block is compared with the step-by-step sum,")
    lines.append("and no bank may see two accesses in one cycle.")
    lines.append("")
    lines.append("%6s %6s %8s %8s %8s %8s" % ("N", "E", "rule", "holds", "errors", "result"))
    lines.append("-" * 52)
    generator = random.Random(7)
    checks = [(8, 96), (16, 80), (24, 120), (96, 480), (120, 600), (200, 600), (1024, 2048),
              (4104, 16416), (5000, 20000), (8192, 16384), (1000, 800)]
    for length, count in checks:
        for joined in (False, True):
            beats = beats_of(count)
            arrival = []
            cycle = 0
            for _ in range(beats):
                while generator.random() < 0.25:
                    cycle += 1
                arrival.append(cycle)
                cycle += 1
            soft_bits = [generator.randint(-128, 127) for _ in range(count)]
            result = run_block(length, count, bank_hash, arrival, joined, soft_bits)
            passed = result["errors"] == 0
            failures += 0 if passed else 1
            lines.append("%6d %6d %8s %8d %8d %8s" % (length, count, "joined" if joined else "spec",
                                                     result["holds_half"] + result["holds_group"],
                                                     result["errors"], "pass" if passed else "FAIL"))
    lines.append("")
    return failures, summary
