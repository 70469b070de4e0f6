#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_flush.py  Scan chain trace and flush of a gate netlist
# ----------------------------------------------------------------------------

import argparse
import re
import shutil
import sys
import time
from collections import Counter
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

from scan_flush_cells import (CheckError, pin_directions, require_icarus, require_tool,  # noqa: E402
                              run_tool, write_cell_models)
from scan_flush_netlist import SCAN_FLOP, Design, cell_base, port_width, read_netlists  # noqa: E402

SEEDS = 0x9E3779B9
PATTERN_MARGIN = 64


def fail(errors):
    for error in errors:
        print(f"scan_flush: FAIL: {error}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

def trace_chains(design, level):
    module = design.modules[level]
    for port in ("scan_in", "scan_out"):
        if port not in module.ports:
            raise CheckError(f"{level} has no port {port}")
    inputs, outputs = port_width(module, "scan_in"), port_width(module, "scan_out")
    if inputs != outputs:
        raise CheckError(f"scan_in has {inputs} bits and scan_out {outputs}")

    chains = []
    traced = []
    errors = []
    for position in range(outputs):
        output = design.port_bit(module, "scan_out", position)
        segment = design.segment(level, design.graph(level)[0](output))
        label = f"chain {position}"
        if segment.error:
            errors.append(f"{label} cannot be traced from scan_out[{position}]: {segment.error}")
            continue
        traced.append(segment.flops)
        if segment.start != design.port_bit(module, "scan_in", position):
            errors.append(f"{label} starts at {design.describe(segment.start)}, not at scan_in[{position}]")
            continue
        if not segment.flops:
            errors.append(f"{label} holds no flop")
            continue
        unknown = [clock[1] for clock in segment.clocks if clock[0] != "port"]
        if unknown:
            errors.append(f"{label}: a clock does not trace to a port: {unknown[0]}")
            continue
        if len(segment.clocks) != 1:
            names = sorted(f"{design.describe(clock[1])}{' inverted' if clock[2] else ''}"
                           for clock in segment.clocks)
            errors.append(f"{label} mixes clocks: {', '.join(names)}")
            continue
        clock = next(iter(segment.clocks))
        if clock[2]:
            errors.append(f"{label} shifts on the falling edge of {design.describe(clock[1])}")
            continue
        chains.append({"index": position, "clock": design.describe(clock[1]),
                       "length": len(segment.flops), "parity": segment.parity,
                       "flops": segment.flops})

    owners = Counter(flop for flops in traced for flop in flops)
    shared = [flop for flop, count in owners.items() if count > 1]
    if shared:
        errors.append(f"{len(shared)} flops lie on more than one chain, e.g. {shared[0]}")

    scan_flops = []
    other_state = []
    for name, cell in design.sequential(level):
        (scan_flops if SCAN_FLOP.match(cell_base(cell)) else other_state).append((name, cell))
    if not errors:
        off_chain = [name for name, cell in scan_flops if name not in owners]
        if off_chain:
            errors.append(f"{len(off_chain)} scan flops are on no chain, e.g. {off_chain[0]}")
    return chains, errors, scan_flops, other_state


def write_chain_report(path, chains, scan_flops, other_state):
    lines = [f"{'chain':>5}  {'clock':<10} {'flops':>6}  {'parity':>6}  first flop / last flop"]
    for chain in chains:
        lines.append(f"{chain['index']:>5}  {chain['clock']:<10} {chain['length']:>6}  "
                     f"{chain['parity']:>6}  {chain['flops'][0]} / {chain['flops'][-1]}")
    lines.append("")
    lines.append(f"scan flops: {len(scan_flops)}")
    lines.append(f"sequential cells off the chains: {len(other_state)}")
    for name, cell in other_state:
        lines.append(f"  {name} ({cell})")
    Path(path).write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def write_testbench(path, module, chains, pattern, period_ns):
    clocks = sorted({chain["clock"] for chain in chains})
    scan_width = port_width(module, "scan_in")
    lines = [
        "`timescale 1ns/1ps",
        "",
        "module scan_flush_tb;",
        "",
        f"  localparam int PATTERN = {pattern};",
        f"  localparam real HALF   = {period_ns / 2:.3f};",
        "",
    ]

    # Inputs
    connections = []
    for port in module.ports:
        if module.direction[port] != "input":
            continue
        bits = port_width(module, port)
        if port in clocks:
            lines.append(f"  logic {port} = 1'b0;")
            lines.append(f"  always #(HALF) {port} = !{port};")
            connections.append(f"    .{port} ({port})")
        elif port == "scan_in":
            lines.append(f"  logic [{scan_width - 1}:0] scan_in = '0;")
            connections.append("    .scan_in (scan_in)")
        elif port in ("test_mode", "scan_en"):
            connections.append(f"    .{port} (1'b1)")
        else:
            connections.append(f"    .{port} ({bits}'d0)")
    lines.append(f"  wire [{scan_width - 1}:0] scan_out;")
    connections.append("    .scan_out (scan_out)")
    lines += ["", f"  {module.name} u_dut (", ",\n".join(connections), "  );", ""]

    # Chain state
    lines += [
        f"  int          length   [{scan_width}];",
        f"  logic        parity   [{scan_width}];",
        f"  logic [31:0] state    [{scan_width}];",
        f"  int          compared [{scan_width}];",
        f"  int          errors   [{scan_width}];",
        f"  int          first    [{scan_width}];",
        f"  logic [{scan_width - 1}:0] driven [PATTERN];",
        "",
        "  initial begin",
    ]
    for chain in chains:
        k = chain["index"]
        seed = (SEEDS * (k + 1)) & 0xFFFFFFFF or 1
        lines.append(f"    length[{k}] = {chain['length']}; parity[{k}] = 1'b{chain['parity']}; "
                     f"state[{k}] = 32'h{seed:08x}; compared[{k}] = 0; errors[{k}] = 0; first[{k}] = -1;")
    lines += ["  end", ""]

    lines += [
        "  function automatic logic [31:0] next_state(input logic [31:0] value);",
        "    value = value ^ (value << 13);",
        "    value = value ^ (value >> 17);",
        "    return value ^ (value << 5);",
        "  endfunction",
        "",
        "  // Compare the bit that left the chain, then drive the next one",
        "  task automatic shift(input int k, input int cycle);",
        "    logic expected;",
        "    if (cycle >= length[k] && cycle < length[k] + PATTERN) begin",
        "      expected = driven[cycle - length[k]][k] ^ parity[k];",
        "      compared[k] = compared[k] + 1;",
        "      if (scan_out[k] !== expected) begin",
        "        if (errors[k] == 0) first[k] = cycle;",
        "        errors[k] = errors[k] + 1;",
        "      end",
        "    end",
        "    if (cycle < PATTERN) begin",
        "      state[k] = next_state(state[k]);",
        "      driven[cycle][k] = state[k][7];",
        "      scan_in[k] = state[k][7];",
        "    end else begin",
        "      scan_in[k] = 1'b0;",
        "    end",
        "  endtask",
        "",
    ]

    # One shift process per clock, on the falling edge
    for clock in clocks:
        members = [chain for chain in chains if chain["clock"] == clock]
        cycles = pattern + max(chain["length"] for chain in members) + 1
        lines += [
            f"  int  {clock}_cycle = 0;",
            f"  bit  {clock}_done  = 1'b0;",
            f"  always @(negedge {clock}) begin",
            f"    if ({clock}_cycle < {cycles}) begin",
        ]
        lines += [f"      shift({chain['index']}, {clock}_cycle);" for chain in members]
        lines += [
            f"      {clock}_cycle = {clock}_cycle + 1;",
            "    end else begin",
            f"      {clock}_done = 1'b1;",
            "    end",
            "  end",
            "",
        ]

    done = " && ".join(f"{clock}_done" for clock in clocks)
    lines += [
        "  initial begin",
        f"    wait ({done});",
        f"    for (int k = 0; k < {scan_width}; k++) begin",
        "      if (length[k] > 0)",
        '        $display("chain %0d: length %0d parity %0d compared %0d errors %0d first %0d",',
        "                 k, length[k], parity[k], compared[k], errors[k], first[k]);",
        "    end",
        '    $display("scan flush finished");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def simulate(args, out, sources, blocks, timeout):
    if args.simulator == "icarus":
        image = out / "scan_flush.vvp"
        compile_time = run_tool(["iverilog", "-g2012", "-o", str(image), "-s", "scan_flush_tb"]
                                + [str(source) for source in sources],
                                out / "compile.log", timeout)
        run_time = run_tool(["vvp", "-n", str(image)], out / "simulate.log",
                            max(1, timeout - compile_time))
    else:
        objects = out / "verilator"
        shutil.rmtree(objects, ignore_errors=True)

        # Lower levels are built once each as hierarchical blocks, because
        # Verilator took over half an hour on the top with its six slices flat.
        options = []
        if blocks:
            config = out / "blocks.vlt"
            config.write_text("`verilator_config\n"
                              + "".join(f'hier_block -module "{block}"\n' for block in blocks))
            options = ["--hierarchical", str(config)]
        compile_time = run_tool(["verilator", "--binary", "--timing", "-j", str(args.threads),
                                 "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
                                 "--x-assign", "unique", "--x-initial", "unique",
                                 "--top-module", "scan_flush_tb", "-Mdir", str(objects),
                                 "-CFLAGS", "-O1"] + options + [str(source) for source in sources],
                                out / "compile.log", timeout)
        run_time = run_tool([str(objects / "Vscan_flush_tb"), "+verilator+rand+reset+2"],
                            out / "simulate.log", max(1, timeout - compile_time))
    return compile_time, run_time


RESULT = re.compile(r"^chain (\d+): length (\d+) parity (\d) compared (\d+) errors (\d+) first (-?\d+)$")


def judge(log, chains, pattern):
    text = Path(log).read_text(errors="replace")
    if "scan flush finished" not in text.splitlines():
        return [f"the simulation did not finish its report (log {log})"], {}
    found = {}
    for line in text.splitlines():
        match = RESULT.match(line)
        if match:
            found[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    errors = []
    for chain in chains:
        k = chain["index"]
        if k not in found:
            errors.append(f"chain {k}: no result in {log}")
            continue
        length, parity, compared, mismatches, first = found[k]
        if compared != pattern:
            errors.append(f"chain {k}: {compared} bits compared, {pattern} expected")
        if mismatches:
            errors.append(f"chain {k}: {mismatches} of {compared} bits differ, the first at shift "
                          f"cycle {first} (expected the input of cycle {first - length}"
                          f"{', inverted' if parity else ''})")
    return errors, found


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and flush them.")
    parser.add_argument("--level", required=True, help="module of the level (deint or deint_slice)")
    parser.add_argument("--netlist", action="append", required=True,
                        help="gate netlist; repeat for the netlists of lower levels")
    parser.add_argument("--models", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--macro-model", action="append", default=[],
                        help="behavioural model of a macro")
    parser.add_argument("--shift-sdc", required=True, help="shift constraints, read for the period")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="verilator")
    parser.add_argument("--threads", type=int, default=1, help="compile jobs of Verilator")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for compile and run")
    args = parser.parse_args()

    start = time.monotonic()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "result.txt").unlink(missing_ok=True)

    try:
        if args.simulator == "icarus":
            require_icarus()
        else:
            require_tool("verilator")
        for path in args.netlist + args.macro_model + [args.shift_sdc]:
            if not Path(path).is_file():
                raise CheckError(f"{path} is missing")

        period = re.search(r"^\s*set\s+period\s+(\d+(?:\.\d+)?)\s*$", Path(args.shift_sdc).read_text(), re.M)
        if period is None:
            raise CheckError(f"no 'set period' line in {args.shift_sdc}")
        period_ns = float(period.group(1)) / 1000.0

        cells = write_cell_models(args.models, out, args.simulator)
        directions = pin_directions([cells] + args.macro_model)
        modules = read_netlists(args.netlist)
        if args.level not in modules:
            raise CheckError(f"module {args.level} is in none of the netlists")
        design = Design(modules, directions)

        chains, errors, scan_flops, other_state = trace_chains(design, args.level)
        write_chain_report(out / "chains.txt", chains, scan_flops, other_state)
        if errors:
            fail(errors + [f"trace report in {out / 'chains.txt'}"])
        longest = max(chain["length"] for chain in chains)
        pattern = 2 * longest + PATTERN_MARGIN
        trace_time = time.monotonic() - start
        print(f"scan_flush: {len(chains)} chains, {sum(c['length'] for c in chains)} flops, "
              f"longest {longest}; pattern of {pattern} bits at {period_ns:g} ns "
              f"(trace {trace_time:.0f} s)")

        write_testbench(out / "scan_flush_tb.sv", modules[args.level], chains, pattern, period_ns)
        sources = [out / "scan_flush_tb.sv", cells] + args.macro_model + args.netlist
        blocks = sorted({instance.cell for instance in modules[args.level].instances
                         if instance.cell in modules
                         and modules[instance.cell].source != modules[args.level].source})
        compile_time, run_time = simulate(args, out, sources, blocks, args.timeout)
        errors, found = judge(out / "simulate.log", chains, pattern)
    except CheckError as error:
        fail([str(error)])

    summary = [f"{'chain':>5}  {'clock':<10} {'flops':>6}  {'parity':>6}  {'compared':>8}  {'errors':>6}"]
    for chain in chains:
        result = found.get(chain["index"], [0, 0, 0, -1, 0])
        summary.append(f"{chain['index']:>5}  {chain['clock']:<10} {chain['length']:>6}  "
                       f"{chain['parity']:>6}  {result[2]:>8}  {result[3]:>6}")
    summary.append(f"{args.simulator}: compile {compile_time:.0f} s, run {run_time:.0f} s")
    verdict = "FAIL" if errors else "PASS"
    summary.append(f"scan flush {verdict}: {len(chains)} chains, pattern {pattern} bits")
    (out / "result.txt").write_text("\n".join(summary + errors) + "\n")
    print("\n".join(summary))
    if errors:
        fail(errors)


if __name__ == "__main__":
    main()
