# ----------------------------------------------------------------------------
# bank_map.py  Bank map, read conflicts and queue sizing
# ----------------------------------------------------------------------------

from collections import deque
from multiprocessing import Pool

import numpy as np

from output_function import bit_reverse, legal_lengths, linear_addresses, mother_log2

BANKS = 8
WORKERS = 4
QUEUE_DEPTH_SPEC = 8
REORDER_GROUPS_SPEC = 16
ISSUE_TO_RETIRE = 4


# ----------------------------------------------------------------------------
# Bank hash
# ----------------------------------------------------------------------------

# Each bit of h is the XOR of position bits p[n-1-d] over its list of depths d.
# A term is used only when n-1-d >= 6, so h depends on the row alone.
class BankHash:
    def __init__(self, name, terms, additive=False):
        self.name = name
        self.terms = terms
        self.additive = additive

    def hash_bits(self, position, n):
        position = np.asarray(position, dtype=np.int64)
        value = np.zeros_like(position)
        for output_bit, depths in zip((2, 1, 0), self.terms):
            for depth in depths:
                index = n - 1 - depth
                if index >= 6:
                    value ^= ((position >> index) & 1) << output_bit
        return value

    def bank(self, position, n):
        position = np.asarray(position, dtype=np.int64)
        word_bits = (position >> 3) & 7
        if self.additive:
            return (word_bits + self.hash_bits(position, n)) & 7
        return word_bits ^ self.hash_bits(position, n)

    def formula(self):
        parts = []
        for output_bit, depths in zip((2, 1, 0), self.terms):
            bits = ["p[n-%d]" % (depth + 1) for depth in depths]
            parts.append("h[%d] = %s" % (output_bit, " ^ ".join(bits) if bits else "0"))
        if self.additive:
            parts.append("bank = p[5:3] + h mod 8")
        return parts


GIVEN_HASH = BankHash("given", ((0,), (1,), (2,)))
PROPOSED_HASH = BankHash("proposed", ((0, 1, 2), (1, 4, 5), (0, 3, 5, 6)))

ALTERNATIVE_HASHES = [
    BankHash("A1", ((1,), (2,), (0,))),
    BankHash("A2", ((3,), (1,), (2,))),
    BankHash("A3", ((0, 3), (1,), (2,))),
    BankHash("A4", ((0, 3), (1, 4), (2, 5))),
    BankHash("A5", ((0, 3), (1, 4), (2, 5, 6))),
    BankHash("A6", ((1,), (2, 4), (0, 3, 5))),
    BankHash("A7", ((2,), (1, 4), (0, 3, 5))),
    BankHash("A8", ((2,), (1, 4, 5), (0, 3, 5, 6))),
    BankHash("A9", ((0, 2, 3, 6), (1, 2, 4, 5), (2, 5, 6))),
    BankHash("A10", ((0, 1, 2), (1, 4, 5), (0, 3, 5, 6)), additive=True),
]


# ----------------------------------------------------------------------------
# Structure checks
# ----------------------------------------------------------------------------

# Returns the failed rules for one length, and the number of places in one pass
# where two consecutive write groups share a half.
def structure(length, bank_hash):
    n = mother_log2(length)
    failed = []
    words = np.arange(length // 8)
    position = words * 8
    bank = bank_hash.bank(position, n)
    row = position >> 6
    if len(np.unique(row * BANKS + bank)) != len(words):
        failed.append("one-to-one")

    groups = (len(words) + 3) // 4
    halves = []
    top_bits = (bank_hash.hash_bits(words[::4] * 8, n) >> 2).tolist()
    for group in range(groups):
        group_words = words[group * 4:(group + 1) * 4]
        group_banks = bank[group_words]
        if len(set(group_banks.tolist())) != len(group_words):
            failed.append("group banks")
            break
        group_halves = set((group_banks >> 2).tolist())
        if len(group_halves) != 1:
            failed.append("group in one half")
            break
        halves.append(group_halves.pop())
    repeats = [group for group in range(1, len(halves)) if halves[group] == halves[group - 1]]
    if any(top_bits[group] == top_bits[group - 1] for group in repeats):
        failed.append("alternation")
    return failed, len(repeats)


def structure_summary(bank_hash):
    failed = {}
    repeats_at_largest = 0
    for length in legal_lengths():
        rules, repeats = structure(length, bank_hash)
        for rule in rules:
            failed.setdefault(rule, length)
        if length == 8192:
            repeats_at_largest = repeats
    return failed, repeats_at_largest


# ----------------------------------------------------------------------------
# Read requests
# ----------------------------------------------------------------------------

_ORDER_CACHE = {}


def read_positions(length):
    if length not in _ORDER_CACHE:
        n = mother_log2(length)
        _ORDER_CACHE[length] = bit_reverse(linear_addresses(length), n)
    return _ORDER_CACHE[length]


# Group and bank of every SRAM read of a block started at output index S.
# Lanes of one group that need the same word share one read. That only
# happens for N up to 64, where every word lies in row 0.
def read_requests(length, start, bank_hash, merge=True):
    n = mother_log2(length)
    position = np.roll(read_positions(length), -start)
    group = np.repeat(np.arange(length // 8), 8)
    bank = bank_hash.bank(position, n)
    if merge and n < 7:
        key = group * 1024 + (position >> 3)
        _, first = np.unique(key, return_index=True)
        first = np.sort(first)
        group = group[first]
        bank = bank[first]
    return group, bank


# Largest excess of one bank over its share (one read a cycle) in any window of
# consecutive groups, over every start offset. Groups depend on S mod 8 only,
# and every window of at most N/8 groups on the circle lies inside the read of
# some start, so eight circular sweeps cover all starts.
def largest_excess(length, bank_hash, merge=True):
    groups = length // 8
    worst = 0
    for residue in range(8):
        group, bank = read_requests(length, residue, bank_hash, merge)
        counts = np.zeros((groups, BANKS), dtype=np.int64)
        np.add.at(counts, (group, bank), 1)
        surplus = np.vstack([counts, counts]) - 1
        prefix = np.vstack([np.zeros((1, BANKS), dtype=np.int64), np.cumsum(surplus, axis=0)])

        # Sliding maximum of prefix[t1+1 .. t1+groups] by doubling
        level = prefix[1:]
        width = 1
        while width * 2 <= groups:
            level = np.maximum(level[:-width], level[width:])
            width *= 2
        first = np.arange(groups)
        window_max = np.maximum(level[first], level[first + groups - width])
        worst = max(worst, int((window_max - prefix[:groups]).max()))
    return worst


# ----------------------------------------------------------------------------
# Read engine with unbounded queues
# ----------------------------------------------------------------------------

# Group j is issued by R0 in cycle j and reaches arbitration in j+1. Each bank
# serves its oldest request, one a cycle. A group retires three cycles after
# its last read, in order, one a cycle. Returns the cycle of the last read of
# every group, its retire cycle and the largest bank backlog.
def read_timing(length, start, bank_hash, merge=True):
    group, bank = read_requests(length, start, bank_hash, merge)
    groups = length // 8
    arrival = group + 1
    served = np.empty_like(arrival)
    backlog = 0
    for index in range(BANKS):
        mask = bank == index
        if not mask.any():
            continue
        bank_arrival = arrival[mask]
        order = np.arange(len(bank_arrival))
        served[mask] = order + np.maximum.accumulate(bank_arrival - order)
        counts = np.bincount(bank_arrival, minlength=groups + 2)
        balance = np.cumsum(counts - 1)
        backlog = max(backlog, int((balance - np.minimum(0, np.minimum.accumulate(balance))).max()))

    done = np.zeros(groups, dtype=np.int64)
    np.maximum.at(done, group, served)
    sequence = np.arange(groups)
    retire = np.maximum.accumulate(done + 3 - sequence) + sequence
    return {"done": done, "retire": retire, "backlog": backlog, "wait": int((served - arrival).max())}


def unbounded_read(length, start, bank_hash, merge=True):
    timing = read_timing(length, start, bank_hash, merge)
    retire = timing["retire"]
    groups = length // 8
    cycles = np.arange(retire[-1] + 1)
    in_flight = np.searchsorted(np.arange(groups), cycles, side="right") - np.searchsorted(retire, cycles, side="left")
    read_cycles = int(retire[-1]) - (ISSUE_TO_RETIRE - 1)
    return {"backlog": timing["backlog"], "wait": timing["wait"], "in_flight": int(in_flight.max()),
            "rate": 8.0 * groups / read_cycles}


# ----------------------------------------------------------------------------
# Read engine with bounded queues and reorder buffer
# ----------------------------------------------------------------------------

# A group enters arbitration only when no bank queue would hold more than
# queue_depth waiting requests after this cycle's reads, and when fewer than
# reorder_groups groups hold a reorder slot. A slot is held from issue to
# retire. R0 stalls with the group otherwise.
def bounded_read(length, start, bank_hash, queue_depth, reorder_groups, merge=True):
    group, bank = read_requests(length, start, bank_hash, merge)
    groups = length // 8
    per_group = [[] for _ in range(groups)]
    for index, target in zip(group.tolist(), bank.tolist()):
        per_group[index].append(target)
    largest = max(max(requests.count(target) for target in requests) for requests in per_group)
    if largest - 1 > queue_depth or reorder_groups < 1:
        raise ValueError("a group can never enter arbitration at these sizes")

    queues = [deque() for _ in range(BANKS)]
    remaining = [len(requests) for requests in per_group]
    done = [0] * groups
    issue = [0] * groups
    retired = 0
    retired_before = 0
    next_group = 0
    cycle = 1
    stalls = 0
    wait = 0
    retire_cycle = 0
    while retired < groups:
        # Arbitration and issue
        if next_group < groups:
            needed = [0] * BANKS
            for target in per_group[next_group]:
                needed[target] += 1
            fits = all(len(queues[index]) + needed[index] - 1 <= queue_depth
                       for index in range(BANKS) if needed[index])
            holding = next_group - retired_before
            if fits and holding < reorder_groups:
                for target in per_group[next_group]:
                    queues[target].append((next_group, cycle))
                issue[next_group] = cycle - 1
                if not per_group[next_group]:
                    done[next_group] = cycle
                next_group += 1
            else:
                stalls += 1

        # Bank reads
        for index in range(BANKS):
            if queues[index]:
                owner, arrived = queues[index].popleft()
                wait = max(wait, cycle - arrived)
                remaining[owner] -= 1
                if remaining[owner] == 0:
                    done[owner] = cycle

        # In-order retire, one group a cycle
        retired_before = retired
        if retired < next_group and remaining[retired] == 0 and done[retired] + 3 <= cycle:
            retire_cycle = cycle
            retired += 1
        cycle += 1
    read_cycles = retire_cycle - issue[0] - (ISSUE_TO_RETIRE - 1)
    return {"rate": 8.0 * groups / read_cycles, "stalls": stalls, "wait": wait}


# ----------------------------------------------------------------------------
# Sweeps
# ----------------------------------------------------------------------------

def start_offsets(length):
    offsets = {0, length // 2, length - 8, length - 1}
    for index in range(16):
        offsets.add((index * length // 16 + 3 * index) % length)
    return sorted(offset for offset in offsets if 0 <= offset < length)


def size_check_starts(length):
    return sorted({0, length // 2, length - 8})


def _excess_task(arguments):
    length, bank_hash = arguments
    return length, largest_excess(length, bank_hash)


# Unbounded metrics over the sampled starts, then every size pair on the three
# size-check starts. A start whose backlog and reorder use fit a size pair
# cannot stall there, so it needs no bounded run.
def _length_task(arguments):
    length, bank_hash, size_pairs = arguments
    unbounded = {start: unbounded_read(length, start, bank_hash) for start in start_offsets(length)}
    for start in size_check_starts(length):
        if start not in unbounded:
            unbounded[start] = unbounded_read(length, start, bank_hash)
    result = {
        "backlog": max(item["backlog"] for item in unbounded.values()),
        "wait": max(item["wait"] for item in unbounded.values()),
        "in_flight": max(item["in_flight"] for item in unbounded.values()),
        "rate": min(unbounded[start]["rate"] for start in start_offsets(length)),
        "sizes": {},
    }
    for queue_depth, reorder_groups in size_pairs:
        worst_loss = 0.0
        worst_rate = 8.0
        wait = 0
        for start in size_check_starts(length):
            free = unbounded[start]
            if free["backlog"] <= queue_depth and free["in_flight"] <= reorder_groups:
                worst_rate = min(worst_rate, free["rate"])
                wait = max(wait, free["wait"])
                continue
            bounded = bounded_read(length, start, bank_hash, queue_depth, reorder_groups)
            worst_rate = min(worst_rate, bounded["rate"])
            worst_loss = max(worst_loss, free["rate"] - bounded["rate"])
            wait = max(wait, bounded["wait"])
        result["sizes"][(queue_depth, reorder_groups)] = {"loss": worst_loss, "rate": worst_rate, "wait": wait}
    return length, result


def sweep(pool, task, arguments):
    return dict(pool.map(task, arguments, chunksize=8))


def word_bound(length):
    if mother_log2(length) < 7:
        return 0
    return 8 * -(-length // (8 * BANKS)) - length // 8


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

SMALLEST_SIZES = (4, 9)
SIZE_PAIRS_GIVEN = [(QUEUE_DEPTH_SPEC, REORDER_GROUPS_SPEC)]
SIZE_PAIRS_PROPOSED = [(QUEUE_DEPTH_SPEC, REORDER_GROUPS_SPEC), SMALLEST_SIZES,
                       (SMALLEST_SIZES[0] - 1, SMALLEST_SIZES[1]), (SMALLEST_SIZES[0], SMALLEST_SIZES[1] - 1)]


def report(lines):
    failures = 0
    lengths = list(legal_lengths())
    lines.append("Bank map")
    lines.append("=" * 78)
    lines.append("")
    lines.append("bank(p) = p[5:3] XOR h. Every term of h is used only when its bit index")
    lines.append("is 6 or more, so h depends on the row p[12:6] alone.")
    lines.append("")
    for bank_hash in (GIVEN_HASH, PROPOSED_HASH):
        lines.append("%-9s %s" % (bank_hash.name, ",  ".join(bank_hash.formula())))
    lines.append("")

    with Pool(WORKERS) as pool:
        excess = {}
        for bank_hash in [GIVEN_HASH, PROPOSED_HASH] + ALTERNATIVE_HASHES:
            excess[bank_hash.name] = sweep(pool, _excess_task, [(length, bank_hash) for length in lengths])
        given = sweep(pool, _length_task, [(length, GIVEN_HASH, SIZE_PAIRS_GIVEN) for length in lengths])
        proposed = sweep(pool, _length_task, [(length, PROPOSED_HASH, SIZE_PAIRS_PROPOSED) for length in lengths])

    # Structure
    lines.append("Structure over every legal N")
    lines.append("-" * 78)
    for bank_hash in (GIVEN_HASH, PROPOSED_HASH):
        failed, repeats = structure_summary(bank_hash)
        passed = not failed
        failures += 0 if passed else 1
        lines.append("%-9s one-to-one, four banks and one half per group, alternation: %s" %
                     (bank_hash.name, "pass" if passed else "FAIL " + str(failed)))
        lines.append("%-9s groups in the half of the one before (h[2] changes): %d per pass at N = 8192" %
                     ("", repeats))
    lines.append("")

    # Sizes
    no_stall_depth = max(excess["proposed"].values())
    no_stall_groups = max(result["in_flight"] for result in proposed.values())
    lines.append("Queue and reorder sizes")
    lines.append("-" * 78)
    lines.append("The queue depth counts the requests of a bank that wait after the cycle's")
    lines.append("read. The reorder depth counts groups from R0 issue to retire, both")
    lines.append("cycles included. The largest excess and wait are listed below.")
    lines.append("")
    lines.append("%-52s %8s %8s" % ("", "given", "proposed"))
    lines.append("%-52s %8d %8d" % ("largest excess, every N and every start",
                                    max(excess["given"].values()), no_stall_depth))
    lines.append("%-52s %8d %8d" % ("largest wait of a request, cycles",
                                    max(result["wait"] for result in given.values()),
                                    max(result["wait"] for result in proposed.values())))
    lines.append("%-52s %8d %8d" % ("reorder depth with unbounded queues",
                                    max(result["in_flight"] for result in given.values()), no_stall_groups))
    lines.append("")
    lines.append("With the proposed h, QUEUE_DEPTH = %d and REORDER_GROUPS = %d never stall R0." % (
        no_stall_depth, no_stall_groups))
    lines.append("Smaller sizes stall R0 at times, which costs nothing while the busiest")
    lines.append("bank stays busy. The size pairs below are compared with unbounded queues")
    lines.append("at starts 0, N/2 and N-8 of every N.")
    lines.append("")
    lines.append("%-9s %6s %7s %9s %9s %7s %6s" % ("h", "depth", "groups", "slower N", "worst N", "loss", "wait"))
    lines.append("-" * 59)
    checks = [("given", given, pair) for pair in SIZE_PAIRS_GIVEN]
    checks += [("proposed", proposed, pair) for pair in SIZE_PAIRS_PROPOSED]
    for name, results, pair in checks:
        slower = [length for length in lengths if results[length]["sizes"][pair]["loss"] > 1e-9]
        worst = max(lengths, key=lambda length: results[length]["sizes"][pair]["loss"])
        loss = results[worst]["sizes"][pair]["loss"]
        wait = max(results[length]["sizes"][pair]["wait"] for length in lengths)
        lines.append("%-9s %6d %7d %9d %9s %7.2f %6d" % (name, pair[0], pair[1], len(slower),
                                                        worst if slower else "-", loss, wait))
        if name == "proposed" and pair in (SMALLEST_SIZES, (QUEUE_DEPTH_SPEC, REORDER_GROUPS_SPEC)) and slower:
            failures += 1
            lines.append("FAIL: the proposed h loses rate at these sizes")
        if name == "proposed" and pair not in (SMALLEST_SIZES, (QUEUE_DEPTH_SPEC, REORDER_GROUPS_SPEC)) and not slower:
            failures += 1
            lines.append("FAIL: %d and %d are not the smallest sizes" % SMALLEST_SIZES)
    lines.append("")
    lines.append("The smallest sizes that lose nothing with the proposed h are QUEUE_DEPTH = %d" % SMALLEST_SIZES[0])
    lines.append("and REORDER_GROUPS = %d. 'loss' is in LLRs a cycle and 'wait' is the longest" % SMALLEST_SIZES[1])
    lines.append("wait of a request in arbitration, in cycles, which adds to the latency of")
    lines.append("a group that met a busy bank.")
    lines.append("")

    # Same-word lanes
    lines.append("Lanes of one group that need the same word share one SRAM read. This")
    lines.append("only happens for N up to 64 (every word in row 0). Without sharing, the")
    lines.append("short lengths read as listed below (rate with unbounded queues, start 0).")
    lines.append("")
    lines.append("%6s %10s %10s" % ("N", "shared", "separate"))
    lines.append("-" * 28)
    for length in (8, 16, 24, 32, 40, 48, 56, 64):
        shared = unbounded_read(length, 0, PROPOSED_HASH)["rate"]
        separate = unbounded_read(length, 0, PROPOSED_HASH, merge=False)["rate"]
        lines.append("%6d %10.2f %10.2f" % (length, shared, separate))
    lines.append("")

    # Rates
    lines.append("A bank that holds more words than N/64 reads them one a cycle all the")
    lines.append("same, so a length that is not a multiple of 64 leaves a tail after the")
    lines.append("last issue, whatever h is (7 reads for N = 64k + 8). The slowest block")
    lines.append("rates of the proposed h, tail included, are listed below by range of N.")
    lines.append("")
    lines.append("%-18s %10s %10s %18s" % ("N", "slowest", "at N", "multiples of 64"))
    lines.append("-" * 60)
    ranges = [(8, 64), (72, 128), (136, 256), (264, 512), (520, 1024), (1032, 2048), (2056, 4096), (4104, 8192)]
    for low, high in ranges:
        members = [length for length in lengths if low <= length <= high]
        slowest = min(members, key=lambda length: proposed[length]["rate"])
        aligned = [proposed[length]["rate"] for length in members if length % 64 == 0]
        lines.append("%-18s %10.2f %10d %18.2f" % ("%d to %d" % (low, high), proposed[slowest]["rate"],
                                                  slowest, min(aligned)))
    lines.append("")

    # Alternatives
    lines.append("Alternatives tried")
    lines.append("-" * 78)
    lines.append("%-9s %6s %6s %6s %6s %8s  %s" % ("h", "excess", "4104", "5000", "6152", "repeats", "formula"))
    for bank_hash in [GIVEN_HASH, PROPOSED_HASH] + ALTERNATIVE_HASHES:
        table = excess[bank_hash.name]
        failed, repeats = structure_summary(bank_hash)
        formula = ", ".join(bank_hash.formula())
        if failed:
            formula += " (fails: %s)" % ", ".join(sorted(failed))
        lines.append("%-9s %6d %6d %6d %6d %8d  %s" % (bank_hash.name, max(table.values()), table[4104],
                                                      table[5000], table[6152], repeats, formula))
    lines.append("")
    lines.append("'excess' is over every N and start. 'repeats' counts consecutive write")
    lines.append("groups in one half in a pass of N = 8192, each about one write hold in")
    lines.append("every later pass.")
    lines.append("")

    # Per-N table
    lines.append("Per length")
    lines.append("-" * 78)
    lines.append("Excess is over every start. Wait, depth and rate are over the sampled")
    lines.append("starts (0, N/2, N-8, N-1 and 16 spread over the block), with unbounded")
    lines.append("queues. 'rate' is N over the cycles from first issue to last retire,")
    lines.append("less the pipeline, at the worst start. 'at 8' is the worst rate at")
    lines.append("QUEUE_DEPTH = %d and REORDER_GROUPS = %d (starts 0, N/2, N-8). 'bound' is" % (
        QUEUE_DEPTH_SPEC, REORDER_GROUPS_SPEC))
    lines.append("the tail that the word count alone forces.")
    lines.append("")
    spec_pair = (QUEUE_DEPTH_SPEC, REORDER_GROUPS_SPEC)
    lines.append("%6s %3s %5s | %-27s | %-27s" % ("", "", "", "given h", "proposed h"))
    lines.append("%6s %3s %5s | %6s %5s %6s %6s | %6s %5s %6s %6s" % (
        "N", "n", "bound", "excess", "wait", "rate", "at 8", "excess", "wait", "depth", "rate"))
    for length in lengths:
        lines.append("%6d %3d %5d | %6d %5d %6.2f %6.2f | %6d %5d %6d %6.2f" % (
            length, mother_log2(length), word_bound(length),
            excess["given"][length], given[length]["wait"], given[length]["rate"],
            given[length]["sizes"][spec_pair]["rate"],
            excess["proposed"][length], proposed[length]["wait"], proposed[length]["in_flight"],
            proposed[length]["rate"]))
    lines.append("")

    summary = {"queue_depth": SMALLEST_SIZES[0], "reorder_groups": SMALLEST_SIZES[1],
               "no_stall": (no_stall_depth, no_stall_groups)}
    return failures, summary
