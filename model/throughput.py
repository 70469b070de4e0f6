# ----------------------------------------------------------------------------
# throughput.py  Distributor, slices and allocator, cycle by cycle
# ----------------------------------------------------------------------------

import math
from collections import deque
from multiprocessing import Pool

import numpy as np

from bank_map import GIVEN_HASH, read_timing
from write_rate import WriteEngine, beats_of, operations

PORTS = 4
WR_CREDITS = 16
RD_CREDITS = 4
RD_CREDITS_PROPOSED = 8
LEAD_MARGIN = 2
REORDER_GROUPS = 16
REORDER_GROUPS_PROPOSED = 9
SEEK_CYCLES = 13
WORKERS = 4

WARM_UP = 20000
WINDOW = 60000


# ----------------------------------------------------------------------------
# Workloads
# ----------------------------------------------------------------------------

def sustained(serial):
    transport_blocks = [(8192, 7168)] * 6 + [(4096, 4864)] * 8 + [(6144, 6144)] * 4
    return transport_blocks[serial % len(transport_blocks)]


def harsh(serial):
    return (8192, 8192) if serial % 8 == 0 else (512, 512)


def long_then_short(serial):
    return (8192, 8192) if serial < 4 else (128, 128)


WORKLOADS = {"sustained": sustained, "harsh": harsh, "long then short": long_then_short}


# ----------------------------------------------------------------------------
# Latencies
# ----------------------------------------------------------------------------

# Register stages on a band between the centre of the strip and slice s, one
# for each pair of slices passed
def band_stages(slice_index, slices):
    pairs = (slices + 1) // 2
    return 1 + math.ceil(abs(slice_index // 2 - (pairs - 1) / 2))


# Top register to slice input register, or slice output register to top
# register, for control, status and credits
def control_latency(slice_index, slices):
    return band_stages(slice_index, slices) + 1


def stream_latency(slice_index, slices):
    return 2 + band_stages(slice_index, slices)


# Allocator cycle to the first pop from the capture buffer, at the latest.
# The grant reaches the slice, R0 issues in the next cycle, R4 retires four
# cycles later and the capture buffer holds the beat one cycle after that. A
# block that R0 started before its grant retires sooner.
def grant_lead(slice_index, slices):
    return control_latency(slice_index, slices) + 1 + 4 + 1


# A beat retired in cycle t can leave the capture buffer in t+1, and its
# credit is back at R4 one cycle and control_latency cycles after that.
def credit_round_trip(slice_index, slices):
    return 2 + control_latency(slice_index, slices)


# ----------------------------------------------------------------------------
# Blocks and slices
# ----------------------------------------------------------------------------

class Block:
    def __init__(self, serial, length, count):
        self.serial = serial
        self.length = length
        self.count = count
        self.beats = beats_of(count)
        self.groups = length // 8
        self.slice = None
        self.ready = None
        self.granted = None
        self.sequence = None
        self.first_out = None
        self.last_out = None
        self.delivered = 0
        self.released = False
        self.reads_end = None


class Slice:
    def __init__(self, index, rd_credits):
        self.index = index
        self.queue = deque()
        self.writing = None
        self.write_operations = None
        self.write_next = 0
        self.engine = None
        self.full = deque()
        self.loaded = None
        self.loaded_at = None
        self.announced = False
        self.issuing = None
        self.issued = 0
        self.read_start = None
        self.retiring = deque()
        self.issued_total = 0
        self.retired_total = 0
        self.retired_before = 0
        self.credits = rd_credits


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# placement "spec": the free slice whose queued reads end first.
# placement "share": the same slice, but the block is held at the stream while
# that slice's queued reads exceed a quarter of all queued reads.
class Simulation:
    def __init__(self, workload, slices, bank_hash, rd_credits=RD_CREDITS, placement="spec", lead_margin=0,
                 reorder_groups=REORDER_GROUPS):
        self.workload = workload
        self.reorder_groups = reorder_groups
        self.bank_hash = bank_hash
        self.profiles = {}
        self.placement = placement
        self.slices = [Slice(index, rd_credits) for index in range(slices)]
        self.slice_count = slices
        self.lead = max(grant_lead(index, slices) for index in range(slices)) + lead_margin
        self.operation_cache = {}
        self.events = {}
        self.blocks = []
        self.stream_block = None
        self.stream_beat = 0
        self.wr_credits = [WR_CREDITS] * slices
        self.assigned = [0] * slices
        self.pending_reads = [0] * slices
        self.ready = {}
        self.grant_order = []
        self.slice_latest = [None] * slices
        self.capture = [deque() for _ in range(slices)]
        self.port_current = [None] * PORTS
        self.port_sent = [0] * PORTS
        self.port_next = [None] * PORTS
        self.input_llrs = []
        self.output_llrs = []
        self.errors = []

    def later(self, cycle, action, *arguments):
        self.events.setdefault(cycle, []).append((action, arguments))

    # Stream and distributor
    def choose_slice(self):
        candidates = [index for index in range(self.slice_count) if self.assigned[index] < 2]
        if not candidates:
            return None
        chosen = min(candidates, key=lambda index: (self.pending_reads[index], index))
        if self.placement == "share" and self.pending_reads[chosen] * PORTS > sum(self.pending_reads):
            return None
        return chosen

    def stream(self, cycle):
        if self.stream_block is None:
            target = self.choose_slice()
            if target is None or self.wr_credits[target] == 0:
                return 0
            length, count = self.workload(len(self.blocks))
            block = Block(len(self.blocks), length, count)
            block.slice = target
            self.blocks.append(block)
            self.assigned[target] += 1
            self.pending_reads[target] += block.groups
            self.stream_block = block
            self.stream_beat = 0

        block = self.stream_block
        if self.wr_credits[block.slice] == 0:
            return 0
        self.wr_credits[block.slice] -= 1
        self.later(cycle + stream_latency(block.slice, self.slice_count), self.beat_arrives, block, self.stream_beat)
        accepted = min(32, block.count - 32 * self.stream_beat)
        self.stream_beat += 1
        if self.stream_beat == block.beats:
            self.stream_block = None
        return accepted

    def beat_arrives(self, cycle, block, beat):
        self.slices[block.slice].queue.append((block, beat))

    def write_credit(self, cycle, slice_index):
        self.wr_credits[slice_index] += 1
        if self.wr_credits[slice_index] > WR_CREDITS:
            self.errors.append("write credit overflow at slice %d" % slice_index)

    # Write engine of one slice
    def write(self, cycle, unit):
        if unit.writing is None:
            if not unit.queue:
                return
            block = unit.queue[0][0]
            key = (block.length, block.count)
            if key not in self.operation_cache:
                self.operation_cache[key] = operations(block.length, block.count, self.bank_hash)
            unit.writing = block
            unit.write_operations = self.operation_cache[key]
            unit.write_next = 0
            unit.engine = WriteEngine()

        block = unit.writing
        operation = unit.write_operations[unit.write_next]
        if not unit.queue or unit.queue[0] != (block, operation.beat):
            return
        if unit.engine.held(operation, cycle):
            return
        unit.engine.issue(operation, cycle)
        unit.write_next += 1
        finished = unit.write_next == len(unit.write_operations)
        if finished or unit.write_operations[unit.write_next].beat != operation.beat:
            unit.queue.popleft()
            self.later(cycle + 1 + control_latency(unit.index, self.slice_count), self.write_credit, unit.index)
        if finished:
            drained = max([cycle] + list(unit.engine.write_backs))
            self.later(drained + 1, self.commit, unit, block)
            unit.writing = None

    def commit(self, cycle, unit, block):
        unit.full.append(block)

    # Read unit of one slice. Bank conflicts are taken from the read timing of
    # the block at start 0: extra retire delay of each group, and the cycles
    # from the last issue to the last SRAM read.
    def read_profile(self, block):
        if block.length not in self.profiles:
            timing = read_timing(block.length, 0, self.bank_hash)
            delay = timing["retire"] - (np.arange(block.groups) + 4)
            tail = int(timing["done"].max()) - block.groups
            self.profiles[block.length] = (delay.tolist(), tail)
        return self.profiles[block.length]

    def read(self, cycle, unit):
        if unit.loaded is None and unit.full:
            unit.loaded = unit.full.popleft()
            unit.loaded_at = cycle
            unit.announced = False

        # The next block is announced once seeked and once R0 has issued
        # every group of the block before it
        issuing_done = unit.issuing is None or unit.issued == unit.issuing.groups
        if (unit.loaded is not None and not unit.announced and issuing_done
                and cycle >= unit.loaded_at + SEEK_CYCLES):
            unit.announced = True
            unit.loaded.ready = cycle
            self.later(cycle + 1 + control_latency(unit.index, self.slice_count), self.announce, unit.loaded)
            # R0 issues the block from its announcement on, ahead of the grant
            unit.issuing = unit.loaded
            unit.issued = 0
            unit.read_start = cycle + 1
            unit.retiring.append([unit.loaded, [], 0])

        # R0 issue against a reorder slot
        block = unit.issuing
        if block is not None and unit.issued < block.groups and cycle >= unit.read_start:
            if unit.issued_total - unit.retired_before < self.reorder_groups:
                unit.retiring[-1][1].append(cycle)
                unit.issued += 1
                unit.issued_total += 1
                if unit.issued == block.groups:
                    block.reads_end = cycle + 2 + self.read_profile(block)[1]
                    if block.released:
                        self.later(block.reads_end, self.side_done, unit)

        # R4 retire, one beat a cycle against an output credit, once the block
        # is granted
        unit.retired_before = unit.retired_total
        if unit.retiring and unit.credits > 0:
            block, issue_cycles, retired = unit.retiring[0]
            if block.released and retired < len(issue_cycles):
                if cycle >= issue_cycles[retired] + 4 + self.read_profile(block)[0][retired]:
                    unit.credits -= 1
                    unit.retiring[0][2] += 1
                    unit.retired_total += 1
                    self.later(cycle + 1, self.captured, unit, block, retired)
                    if retired + 1 == block.groups:
                        unit.retiring.popleft()

    def side_done(self, cycle, unit):
        self.later(cycle + 1 + control_latency(unit.index, self.slice_count), self.side_freed, unit.index)

    def side_freed(self, cycle, slice_index):
        self.assigned[slice_index] -= 1

    def announce(self, cycle, block):
        self.ready[block.serial] = block

    def grant_arrives(self, cycle, block):
        unit = self.slices[block.slice]
        if unit.loaded is not block:
            self.errors.append("grant for block %d that slice %d does not hold" % (block.serial, unit.index))
        # The side is handed back only after the grant
        block.released = True
        unit.loaded = None
        if block.reads_end is not None:
            self.later(max(cycle + 1, block.reads_end), self.side_done, unit)

    def captured(self, cycle, unit, block, beat):
        self.capture[unit.index].append((block, beat))
        self.pending_reads[unit.index] -= 1

    def output_credit(self, cycle, slice_index):
        self.slices[slice_index].credits += 1

    # Allocator: each free port, lowest first, goes to the oldest ready block
    # whose slice can start it. A port is free when the beats left of its
    # block, counting the one that leaves in this cycle, are at most the lead.
    # A slice can start a block when its last granted block has ended or has
    # at most the lead left, the same test.
    def startable(self, slice_index):
        latest = self.slice_latest[slice_index]
        return latest is None or latest.groups - latest.delivered <= self.lead

    def allocate(self, cycle):
        for port in range(PORTS):
            current = self.port_current[port]
            free = self.port_next[port] is None and (
                current is None or current.groups - self.port_sent[port] <= self.lead)
            if not free:
                continue
            eligible = [serial for serial, block in self.ready.items() if self.startable(block.slice)]
            if not eligible:
                continue
            block = self.ready.pop(min(eligible))
            block.granted = cycle
            block.sequence = len(self.grant_order)
            self.grant_order.append(block)
            self.slice_latest[block.slice] = block
            self.port_next[port] = block
            self.later(cycle + control_latency(block.slice, self.slice_count), self.grant_arrives, block)

    # A first beat never leaves before the first beat of the block granted
    # before it, so blocks start on the ports in grant order.
    def ports(self, cycle):
        delivered = 0
        for port in range(PORTS):
            if self.port_current[port] is None and self.port_next[port] is not None:
                self.port_current[port] = self.port_next[port]
                self.port_next[port] = None
                self.port_sent[port] = 0
            block = self.port_current[port]
            if block is None:
                continue
            buffer = self.capture[block.slice]
            if not buffer or buffer[0][0] is not block:
                continue
            if (block.first_out is None and block.sequence > 0
                    and self.grant_order[block.sequence - 1].first_out is None):
                continue
            buffer.popleft()
            if block.first_out is None:
                block.first_out = cycle
            self.port_sent[port] += 1
            block.delivered += 1
            delivered += 8
            self.later(cycle + 1 + control_latency(block.slice, self.slice_count), self.output_credit, block.slice)
            if self.port_sent[port] == block.groups:
                block.last_out = cycle
                self.port_current[port] = None
        return delivered

    def run(self, cycles):
        for cycle in range(cycles):
            for action, arguments in self.events.pop(cycle, []):
                action(cycle, *arguments)
            self.input_llrs.append(self.stream(cycle))
            for unit in self.slices:
                self.write(cycle, unit)
                self.read(cycle, unit)
            self.allocate(cycle)
            self.output_llrs.append(self.ports(cycle))
        return self

    # Results
    def rates(self, start, end):
        span = end - start
        return sum(self.input_llrs[start:end]) / span, sum(self.output_llrs[start:end]) / span

    def check(self):
        problems = list(self.errors)
        finished = [block for block in self.blocks if block.last_out is not None]
        for block in finished:
            if block.delivered != block.groups:
                problems.append("block %d delivered %d beats of %d" % (block.serial, block.delivered, block.groups))
        started = [block for block in self.grant_order if block.first_out is not None]
        for older, newer in zip(started, started[1:]):
            if newer.first_out < older.first_out:
                problems.append("block %d started before block %d" % (newer.serial, older.serial))
        for slice_index in range(self.slice_count):
            granted = [block.serial for block in self.grant_order if block.slice == slice_index]
            if granted != sorted(granted):
                problems.append("slice %d granted out of arrival order" % slice_index)
        return problems


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def needed_rd_credits(slices):
    return max(credit_round_trip(index, slices) for index in range(slices))


# spec: sizes and placement as specified, lead as the latency.
# credits: more output credits, and a lead two cycles longer so that a beat
# that waited for a bank near the end of a block leaves no gap on the port.
# proposed: credits, the share placement and the smallest reorder buffer.
def configuration_values(configuration):
    if configuration == "spec":
        return RD_CREDITS, "spec", 0, REORDER_GROUPS
    if configuration == "credits":
        return RD_CREDITS_PROPOSED, "spec", LEAD_MARGIN, REORDER_GROUPS
    return RD_CREDITS_PROPOSED, "share", LEAD_MARGIN, REORDER_GROUPS_PROPOSED


def simulate(workload, slices, bank_hash, configuration, cycles):
    return Simulation(workload, slices, bank_hash, *configuration_values(configuration)).run(cycles)


def _run(arguments):
    name, slices, configuration, bank_hash = arguments
    simulation = simulate(WORKLOADS[name], slices, bank_hash, configuration, WARM_UP + WINDOW)
    rate_in, rate_out = simulation.rates(WARM_UP, WARM_UP + WINDOW)
    return (name, slices, configuration), {"in": rate_in, "out": rate_out, "problems": simulation.check()}


def _single_length(arguments):
    length, bank_hash = arguments
    simulation = simulate(lambda serial: (length, length), 6, bank_hash, "proposed", 30000)
    return length, simulation.rates(10000, 30000) + (simulation.check(),)


def _long_then_short(arguments):
    configuration, bank_hash = arguments
    simulation = simulate(long_then_short, 6, bank_hash, configuration, 20000)
    finished = [block for block in simulation.blocks if block.last_out is not None]
    granted = [block for block in simulation.blocks if block.granted is not None]
    overtaken = 0
    latest = -1
    for block in granted:
        overtaken += block.granted < latest
        latest = max(latest, block.granted)
    return configuration, {
        "accepted": len(simulation.blocks),
        "delivered": len(finished),
        "longest_wait": max(block.granted - block.ready for block in granted),
        "overtaken": overtaken,
        "in_order": not simulation.check(),
        "long_done": max(block.last_out for block in simulation.blocks[:4]),
        "first_short": simulation.blocks[4].first_out,
        "rate_out": sum(simulation.output_llrs[5000:]) / 15000.0,
    }


def report(lines, bank_hash):
    failures = 0
    lines.append("Throughput")
    lines.append("=" * 78)
    lines.append("")
    lines.append("Cycle model of the distributor, the slices with their input queues, write")
    lines.append("engines and read units, the allocator and four ports that are always")
    lines.append("ready. The stream is always valid. Rates are LLRs a cycle over cycles")
    lines.append("%d to %d. Bank conflicts come from the read timing at start 0." % (WARM_UP, WARM_UP + WINDOW))
    lines.append("")
    lines.append("The latencies assumed for 6 slices (west to east) are listed below, in")
    lines.append("cycles.")
    lines.append("")
    rows = (("band register stages", band_stages), ("control and credits, each way", control_latency),
            ("stream pins to slice queue", stream_latency), ("grant to first beat in capture buffer", grant_lead),
            ("output credit round trip", credit_round_trip))
    for label, function in rows:
        lines.append("%-40s %s" % (label, " ".join("%2d" % function(index, 6) for index in range(6))))
    lines.append("")
    lines.append("The allocator uses the largest lead (%d for 6 slices, %d for 8). The seek" % (
        max(grant_lead(index, 6) for index in range(6)), max(grant_lead(index, 8) for index in range(8))))
    lines.append("ends %d cycles after a block is loaded into the read unit." % SEEK_CYCLES)
    lines.append("")
    lines.append("The configurations compared are listed below.")
    lines.append("")
    lines.append("%-10s %s" % ("spec", "RD_CREDITS = %d, REORDER_GROUPS = %d, the free slice whose queued" % (
        RD_CREDITS, REORDER_GROUPS)))
    lines.append("%-10s %s" % ("", "reads end first"))
    lines.append("%-10s %s" % ("credits", "RD_CREDITS = %d (round trip %d to %d, and %d cycles more lead)" % (
        RD_CREDITS_PROPOSED, needed_rd_credits(6), needed_rd_credits(8), LEAD_MARGIN)))
    lines.append("%-10s %s" % ("proposed", "credits, REORDER_GROUPS = %d, and the block waits at the stream" % REORDER_GROUPS_PROPOSED))
    lines.append("%-10s %s" % ("", "while that slice's queued reads exceed a quarter of all queued reads"))
    lines.append("")

    configurations = ("spec", "credits", "proposed")
    jobs = [(name, slices, configuration, bank_hash)
            for name in ("sustained", "harsh") for slices in (6, 7, 8) for configuration in configurations]
    lengths = (8, 32, 64, 128, 256, 512, 1024, 8192)
    with Pool(WORKERS) as pool:
        results = dict(pool.map(_run, jobs))
        single = dict(pool.map(_single_length, [(length, bank_hash) for length in lengths]))
        long_short = dict(pool.map(_long_then_short, [(configuration, bank_hash) for configuration in configurations]))
        _, with_given_hash = pool.apply(_run, (("sustained", 6, "credits", GIVEN_HASH),))

    lines.append("The input and output rates of each workload and slice count are listed")
    lines.append("below.")
    lines.append("")
    lines.append("%-10s %6s | %6s %6s | %6s %6s | %6s %6s" % (
        "", "", "spec", "", "credits", "", "proposed", ""))
    lines.append("%-10s %6s | %6s %6s | %6s %6s | %6s %6s" % (
        "workload", "slices", "in", "out", "in", "out", "in", "out"))
    lines.append("-" * 66)
    for name in ("sustained", "harsh"):
        for slices in (6, 7, 8):
            cells = []
            for configuration in configurations:
                result = results[(name, slices, configuration)]
                cells.append("%6.2f %6.2f" % (result["in"], result["out"]))
            lines.append("%-10s %6d | %s" % (name, slices, " | ".join(cells)))
    lines.append("")

    goal = results[("sustained", 6, "proposed")]
    reached = goal["in"] >= 31.995 and goal["out"] >= 31.995
    failures += 0 if reached else 1
    lines.append("Sustained workload, 6 slices, proposed: %.2f in, %.2f out, goal 32: %s." % (
        goal["in"], goal["out"], "pass" if reached else "FAIL"))
    lines.append("The given bank map, with credits, gives %.2f in and %.2f out." % (
        with_given_hash["in"], with_given_hash["out"]))
    lines.append("")
    for key, result in sorted(results.items()):
        if result["problems"]:
            failures += 1
            lines.append("FAIL %s: %s" % (" ".join(str(part) for part in key), "; ".join(result["problems"][:3])))

    lines.append("Streams of one length (E = N) with 6 slices, proposed, give the rates")
    lines.append("below. Short blocks are limited by the turn of a side: its reads end, the")
    lines.append("top learns it, the next block is written, committed, loaded, seeked and")
    lines.append("granted before its slice reads again.")
    lines.append("")
    lines.append("%6s %8s %8s" % ("N", "in", "out"))
    lines.append("-" * 24)
    for length in lengths:
        rate_in, rate_out, problems = single[length]
        lines.append("%6d %8.2f %8.2f" % (length, rate_in, rate_out))
        if problems:
            failures += 1
            lines.append("FAIL N = %d: %s" % (length, "; ".join(problems[:3])))
    lines.append("")

    lines.append("Long blocks then short ones (four N = 8192, then N = 128, E = N) with 6")
    lines.append("slices over 20,000 cycles give the results below. After the long blocks")
    lines.append("the short ones settle into a periodic pattern whose rate depends on the")
    lines.append("history, so it differs from the stream of N = 128 alone.")
    lines.append("")
    lines.append("%-44s %9s %9s %9s" % ("", "spec", "credits", "proposed"))
    rows = (("blocks accepted", "accepted", "%9d"), ("blocks delivered", "delivered", "%9d"),
            ("last beat of the long blocks, cycle", "long_done", "%9d"),
            ("first beat of the first short block, cycle", "first_short", "%9d"),
            ("longest wait from ready to grant, cycles", "longest_wait", "%9d"),
            ("blocks granted before an older block", "overtaken", "%9d"),
            ("output rate from cycle 5,000", "rate_out", "%9.2f"))
    for label, key, form in rows:
        lines.append("%-44s %s" % (label, " ".join(form % long_short[configuration][key]
                                                   for configuration in configurations)))
    order = ["pass" if long_short[configuration]["in_order"] else "FAIL" for configuration in configurations]
    lines.append("%-44s %s" % ("starts in grant order, slices in arrival order",
                               " ".join("%9s" % result for result in order)))
    failures += order.count("FAIL")
    lines.append("")
    return failures, results
