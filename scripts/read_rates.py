#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# read_rates.py  Read rates of the RTL from the bench's rates run
# ----------------------------------------------------------------------------

import argparse
import csv
import hashlib
import json
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SRAM_MODEL = "rtl/sim/fakeram7_128x64.sv"
MAX_JOBS = 4

NAMED_CASES = [(5024, 4158), (7704, 3533), (6208, 0)]
SATURATED_LENGTH = 4608
SATURATED_BLOCKS = 40
STEADY_LENGTHS = [128, 256, 512, 1024, 2048, 4096, 8192, 520, 1000]
STEADY_BLOCKS = [24, 192]

# Sign-off models kit cells from Liberty. This build has no Liberty, so the
# one kit cell that the RTL instantiates gets a latch model here.
KIT_CELL = re.compile(r"\b(\w+_ASAP7_75t_(?:R|L|SL|SRAM))\b")
CELL_MODELS = {
    "ICGx1_ASAP7_75t_R": """module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
""",
}

NOTE = re.compile(r"^\[(\d+)\] rates (single|saturated|steady) (.*)$")
FIELD = re.compile(r"(\w+)=(\S+)")


class RatesError(Exception):
    pass


# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

def bench_sources(design):
    files = [Path(name) for name in design["files"]]
    text = "\n".join((ROOT / name).read_text() for name in files)
    if not re.search(r"^\s*module\s+fakeram7_128x64\b", text, re.M) and "fakeram7_128x64" in text:
        files.append(Path(SRAM_MODEL))
    files += [Path(name) for name in design["bench"]["files"]]
    for name in files:
        if not (ROOT / name).is_file():
            raise RatesError(f"{name} is missing")
    return files


def write_cell_models(files, folder):
    text = "\n".join((ROOT / name).read_text() for name in files)
    defined = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    wanted = sorted(set(KIT_CELL.findall(text)) - defined)
    unknown = [name for name in wanted if name not in CELL_MODELS]
    if unknown:
        raise RatesError(f"no model for the kit cells {', '.join(unknown)}")
    path = folder / "cells.sv"
    path.write_text("`timescale 1ns/1ps\n\n" + "\n".join(CELL_MODELS[name] for name in wanted))
    return path


def digest(named):
    total = hashlib.sha256()
    for name, path in named:
        total.update(str(name).encode())
        total.update(Path(path).read_bytes())
    return total.hexdigest()


def build(out, design, threads):
    folder = out / "build"
    folder.mkdir(parents=True, exist_ok=True)
    files = bench_sources(design)
    cells = write_cell_models(files, folder)
    timescale = design["bench"].get("timescale", "1ns/1ps")
    argv = ["verilator", "--binary", "--timing", "--assert", "-j", str(threads), "-Wno-fatal", "-Wno-lint",
            "-Wno-style", "--timescale", timescale, "--top-module", design["bench"]["top"], "-DREAD_PROBES",
            "-Mdir", str(folder / "obj"), "-CFLAGS", "-O1", str(cells)] + [str(name) for name in files]
    program = folder / "obj" / f"V{design['bench']['top']}"
    stamp = folder / "sources.sha256"
    sources = digest([(cells.name, cells)] + [(name, ROOT / name) for name in files])
    (folder / "build.cmd").write_text(f"cd {ROOT} && {shlex.join(argv)}\n")
    if program.is_file() and stamp.is_file() and stamp.read_text() == f"{sources} {shlex.join(argv)}":
        print(f"read_rates: bench unchanged, {program} kept")
        return program, argv, 0.0, sources
    stamp.unlink(missing_ok=True)
    start = time.monotonic()
    with open(folder / "build.log", "w") as log:
        done = subprocess.run(argv, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start
    if done.returncode or not program.is_file():
        raise RatesError(f"the bench does not build (exit {done.returncode}); see {folder / 'build.log'}")
    stamp.write_text(f"{sources} {shlex.join(argv)}")
    print(f"read_rates: bench built in {seconds:.0f} s")
    return program, argv, seconds, sources


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def length_chunks(low, high, pieces):
    lengths = list(range(low, high + 1, 8))
    # Long blocks take longer, so chunks are cut by their sum of N
    share = sum(lengths) / pieces
    chunks, current, weight = [], [], 0
    for length in lengths:
        current.append(length)
        weight += length
        if weight >= share and len(chunks) < pieces - 1:
            chunks.append(current)
            current, weight = [], 0
    if current:
        chunks.append(current)
    return chunks


def plan_runs(args):
    runs = []
    if 1 in args.parts:
        for lengths in length_chunks(args.n_from, args.n_to, args.chunks):
            runs.append({"name": f"single_{lengths[0]}_{lengths[-1]}", "expect": ("single", len(lengths) * args.starts),
                         "plusargs": ["+rates_part=1", f"+rates_n_from={lengths[0]}", f"+rates_n_to={lengths[-1]}",
                                      f"+rates_starts={args.starts}", f"+seed={args.seed}"]})
        for length, start in NAMED_CASES:
            runs.append({"name": f"named_{length}_{start}", "expect": ("single", 1),
                         "plusargs": ["+rates_part=1", f"+rates_n_from={length}", f"+rates_n_to={length}",
                                      f"+rates_start={start}", f"+seed={args.seed}"]})
    for length in (args.saturated_lengths if 2 in args.parts else []):
        for seed in args.saturated_seeds:
            runs.append({"name": f"saturated_{length}_seed{seed}", "expect": ("saturated", 1),
                         "plusargs": ["+rates_part=2", f"+rates_length={length}",
                                      f"+rates_blocks={SATURATED_BLOCKS}", f"+seed={seed}"]})
        runs.append({"name": f"saturated_{length}_start0", "expect": ("saturated", 1),
                     "plusargs": ["+rates_part=2", f"+rates_length={length}", f"+rates_blocks={SATURATED_BLOCKS}",
                                  "+rates_start=0", f"+seed={args.seed}"]})
    for blocks in (STEADY_BLOCKS if 3 in args.parts else []):
        for length in args.steady_lengths:
            runs.append({"name": f"steady_{length}_{blocks}", "expect": ("steady", 1),
                         "plusargs": ["+rates_part=3", f"+rates_length={length}", f"+rates_blocks={blocks}",
                                      f"+seed={args.seed}"]})
    for run in runs:
        run["plusargs"] = ["+test=rates"] + run["plusargs"] + [f"+period_ns={args.period_ns}"]
    return runs


def simulate(program, run, logs, timeout):
    log = logs / f"{run['name']}.log"
    argv = [str(program)] + run["plusargs"]
    (logs / f"{run['name']}.cmd").write_text(f"cd {ROOT} && {shlex.join(argv)}\n")
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            done = subprocess.run(argv, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        code = done.returncode
    except subprocess.TimeoutExpired:
        code = "timeout"
    run["seconds"] = time.monotonic() - start
    run["log"] = log
    run["command"] = shlex.join(argv)
    return judge(run, code)


def judge(run, code):
    lines = run["log"].read_text(errors="replace").splitlines()
    problems = []
    if code != 0:
        problems.append(f"exit {code}")
    if any("BENCH FAIL" in line for line in lines):
        problems.append(next(line for line in lines if "BENCH FAIL" in line))
    if "BENCH PASS" not in (line.strip() for line in lines):
        problems.append("no BENCH PASS")
    if any(re.search(r"%Error|Assertion failed", line) for line in lines):
        problems.append("an error or failed assertion in the log")
    records = []
    for line in lines:
        match = NOTE.match(line)
        if match:
            record = dict(FIELD.findall(match.group(3)))
            record["part"] = match.group(2)
            record["run"] = run["name"]
            records.append(record)
    kind, count = run["expect"]
    found = sum(record["part"] == kind for record in records)
    if found != count:
        problems.append(f"{found} '{kind}' lines, {count} expected")
    run["problems"] = problems
    run["records"] = records
    return run


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

COLUMNS = ["part", "run", "length", "start", "seed", "blocks", "port", "slice", "first", "last", "cycles", "llrs",
           "rate", "lost", "per_kcycle", "in_per_kcycle", "gaps_inside", "gaps_between", "bank_excess",
           "excess_bank", "retire_gaps", "issued", "retired", "no_slot", "queue_full", "group_blocked", "conflict",
           "bus_wait", "bus_wait_heads", "head_incomplete", "no_credit", "starved", "late_groups", "late_wait",
           "late_in_r1", "late_queued", "late_on_bus", "worst_wait"]


def write_csv(path, records):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, extrasaction="ignore")
        writer.writeheader()
        for record in records:
            writer.writerow(record)


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * (len(ordered) - 1) + 0.5))]


LOSS_FIELDS = ["bank_excess", "excess_bank", "retire_gaps", "head_incomplete", "no_credit", "starved", "no_slot",
               "queue_full", "group_blocked", "bus_wait", "late_groups", "late_wait", "late_in_r1", "late_queued",
               "late_on_bus", "worst_wait"]


def single_line(record):
    length, cycles = int(record["length"]), int(record["cycles"])
    text = (f"N {length:>5}  S {int(record['start']):>5}  cycles {cycles:>5} (ideal {length // 8})  "
            f"rate {length / cycles:.4f}")
    if "issued" in record:
        text += "\n    " + "  ".join(f"{field} {record[field]}" for field in LOSS_FIELDS)
    return text


def summary(args, runs, build_argv, build_seconds, sources, commit, wall):
    records = [record for run in runs for record in run["records"]]
    sweep = [r for r in records if r["part"] == "single" and r["run"].startswith("single_")]
    named = [r for r in records if r["part"] == "single" and r["run"].startswith("named_")]
    saturated = [r for r in records if r["part"] == "saturated"]
    steady = [r for r in records if r["part"] == "steady"]
    lines = ["Read rates of the RTL (bench run +test=rates)", ""]

    if 1 not in args.parts:
        lines += ["Part 1 and the named cases: not run (--parts)", ""]
    else:
        lines.append(f"Part 1: single blocks, E = N, no filler, N {args.n_from} to {args.n_to} in steps of 8, "
                     f"S = 0 and {args.starts - 1} hashed starts a length (seed {args.seed}), {len(sweep)} blocks")
        if sweep:
            rates = [int(r["length"]) / int(r["cycles"]) for r in sweep]
            slowest = sorted(sweep, key=lambda r: (int(r["length"]) / int(r["cycles"]), int(r["length"])))
            lines.append(f"  slowest: {single_line(slowest[0])}")
            lines.append("  percentiles of the rate, LLRs a cycle:")
            lines.append("    " + "  ".join(f"{label} {percentile(rates, fraction):.4f}" for label, fraction in
                                            [("min", 0), ("0.1%", 0.001), ("1%", 0.01), ("5%", 0.05), ("25%", 0.25),
                                             ("50%", 0.5), ("max", 1)]))
            lines.append("  histogram of the rate:")
            bins = {}
            for rate in rates:
                low = min(int(rate * 50) / 50, 7.98)
                bins[low] = bins.get(low, 0) + 1
            for low in sorted(bins):
                lines.append(f"    {low:.2f} to {low + 0.02:.2f}{' (8.00 included)' if low >= 7.98 else ''}: "
                             f"{bins[low]:>6}")
            lossless = sum(int(r["cycles"]) == int(r["length"]) // 8 for r in sweep)
            lines.append(f"  blocks at N/8 cycles: {lossless} of {len(sweep)}")
            lines.append("  cycles lost against N/8, by the block's bank excess:")
            lines.append(f"    {'excess':>6} {'blocks':>7} {'mean':>7} {'max':>5}")
            by_excess = {}
            for r in sweep:
                by_excess.setdefault(int(r["bank_excess"]), []).append(int(r["cycles"]) - int(r["length"]) // 8)
            for excess in sorted(by_excess):
                losses = by_excess[excess]
                lines.append(f"    {excess:>6} {len(losses):>7} {sum(losses) / len(losses):>7.2f} {max(losses):>5}")
            lines.append(f"  slowest {args.slowest} blocks, with the read unit's counts over the block:")
            lines += ["    " + single_line(r).replace("\n", "\n    ") for r in slowest[:args.slowest]]
        lines.append("")
        lines.append("Named cases:")
        lines += ["  " + single_line(r).replace("\n", "\n  ") for r in named]
        lines.append("")
    lines.append(f"Part 2: E = N, {SATURATED_BLOCKS} blocks back to back, window from the first beat of block 8 "
                 "to the last")
    lines.append("beat of block 32 (blocks in stream order); rate over 4 ports, ideal 32.00; lost cycles against")
    lines.append("that ideal")
    lines.append(f"  {'N':>5} {'start':<8} {'seed':>5} {'cycles':>7} {'LLRs':>8} {'rate':>8} {'lost':>7}")
    for r in saturated:
        lines.append(f"  {int(r['length']):>5} {r['start']:<8} {r['seed']:>5} {r['cycles']:>7} {r['llrs']:>8} "
                     f"{float(r['rate']):>8.4f} {float(r['lost']):>7.2f}")
    lines.append("")

    lines.append("Part 3: one length back to back, E = N, S = 0, steady window from the edge at which the last port")
    lines.append("took its first beat to the edge at which the first port took its last; input rate over the whole")
    lines.append("stream; port gap cycles inside blocks and between blocks while a block waited for a port")
    lines.append(f"  {'N':>5} {'blocks':>6} {'first':>7} {'last':>7} {'cycles':>7} {'LLRs':>7} {'rate':>8} {'in':>7} "
                 f"{'inside':>6} {'between':>7}")
    for r in sorted(steady, key=lambda r: (int(r["blocks"]), int(r["length"]))):
        lines.append(f"  {int(r['length']):>5} {r['blocks']:>6} {r['first']:>7} {r['last']:>7} {r['cycles']:>7} "
                     f"{r['llrs']:>7} {float(r['rate']):>8.4f} {int(r['in_per_kcycle']) / 1000:>7.3f} "
                     f"{r['gaps_inside']:>6} {r['gaps_between']:>7}")
    lines.append("")

    lines += [
        "Counts of the read unit over a block, in cycles:",
        "  retire_gaps      no retire between the block's first and last retire",
        "  head_incomplete  the oldest group still lacks a read",
        "  no_credit        the oldest group is whole but no output credit is left",
        "  starved          the reorder buffer is empty while R0 has groups left",
        "  no_slot          R0 could issue but no reorder slot is free",
        "  queue_full       R1 holds a group behind one that waits for queue space",
        "  group_blocked    the group in R1 found a full bank queue",
        "  bus_wait         some bank queue head waits for a return bus of its lane",
        "  late_groups      groups whose reads came more than 3 cycles after the 4 of a clean group",
        "  late_wait        the summed wait of those groups beyond the clean 4 cycles",
        "  late_in_r1, late_queued, late_on_bus",
        "                   cycles of those groups held in R1, with a read queued behind older requests",
        "                   of its bank, or with a read at a queue head waiting for a return bus",
        "  worst_wait       the longest wait of a group beyond the clean 4 cycles",
        "  bank_excess      the largest excess of one bank (excess_bank) over one read a group, in any run",
        "                   of consecutive groups of the block, from the bank map",
    ]
    lines.append("")
    lines.append(f"Sources: commit {commit} at the build, files and build command digest {sources[:16]}")
    lines.append(f"Build ({build_seconds:.0f} s): cd {ROOT} && {shlex.join(build_argv)}")
    lines.append(f"Runs: {len(runs)}, {args.jobs} at a time, commands in logs/NAME.cmd; wall time {wall / 60:.1f} min")
    return "\n".join(lines) + "\n"


def git_head():
    done = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True, text=True)
    return done.stdout.strip() or "unknown"


def load_design():
    return json.loads((ROOT / "designs" / "deint.json").read_text())


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Measure the read rates of the RTL with the bench's rates run.")
    parser.add_argument("--out", required=True, help="folder for the build, the logs, the CSV and the summary")
    parser.add_argument("--jobs", type=int, default=MAX_JOBS, help=f"runs at a time, at most {MAX_JOBS}")
    parser.add_argument("--starts", type=int, default=8, help="starts a length in part 1, S = 0 among them")
    parser.add_argument("--n-from", type=int, default=4104)
    parser.add_argument("--n-to", type=int, default=8192)
    parser.add_argument("--chunks", type=int, default=16, help="runs that part 1 is split into")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--saturated-seeds", type=int, nargs="+", default=list(range(1, 9)))
    parser.add_argument("--parts", type=int, nargs="+", choices=[1, 2, 3], default=[1, 2, 3],
                        help="parts of the run: 1 single blocks, 2 saturated ports, 3 one length back to back")
    parser.add_argument("--saturated-lengths", type=int, nargs="+", default=[SATURATED_LENGTH],
                        help="lengths of part 2, each from random starts under every seed and from S = 0")
    parser.add_argument("--steady-lengths", type=int, nargs="+", default=STEADY_LENGTHS, help="lengths of part 3")
    parser.add_argument("--slowest", type=int, default=10, help="slowest blocks listed in the summary")
    parser.add_argument("--period-ns", default="0.943")
    parser.add_argument("--timeout", type=int, default=5400, help="seconds for one run")
    args = parser.parse_args()

    if not 1 <= args.jobs <= MAX_JOBS:
        parser.error(f"--jobs must lie from 1 to {MAX_JOBS}")
    if args.n_from % 8 or args.n_to % 8 or args.n_from > args.n_to or args.starts < 1:
        parser.error("N runs over multiples of 8 and at least one start is needed")

    start = time.monotonic()
    out = Path(args.out).resolve()
    logs = out / "logs"
    logs.mkdir(parents=True, exist_ok=True)
    for old in ("rates.csv", "summary.txt"):
        (out / old).unlink(missing_ok=True)

    try:
        design = load_design()
        commit = git_head()
        program, build_argv, build_seconds, sources = build(out, design, args.jobs)
    except RatesError as error:
        print(f"read_rates: FAIL: {error}")
        sys.exit(1)

    runs = plan_runs(args)
    print(f"read_rates: {len(runs)} runs, {args.jobs} at a time")
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        done = list(pool.map(lambda run: simulate(program, run, logs, args.timeout), runs))
    for run in done:
        status = "; ".join(run["problems"]) or "pass"
        print(f"  {run['name']:<24} {run['seconds']:>6.0f} s  {status}")

    records = [record for run in done for record in run["records"]]
    write_csv(out / "rates.csv", records)
    wall = time.monotonic() - start
    (out / "summary.txt").write_text(summary(args, done, build_argv, build_seconds, sources, commit, wall))
    print(f"read_rates: {out / 'rates.csv'} and {out / 'summary.txt'} written")

    failed = [run for run in done if run["problems"]]
    if failed:
        for run in failed:
            print(f"read_rates: FAIL: {run['name']}: {'; '.join(run['problems'])} (log {run['log']})")
        sys.exit(1)
    print(f"read_rates: PASS, {len(done)} runs in {wall / 60:.1f} min")


if __name__ == "__main__":
    main()
