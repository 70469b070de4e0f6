#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_xcheck.py  Four-state check of control outputs after reset
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

from scan_flush_cells import CheckError, require_icarus, run_tool, write_cell_models  # noqa: E402

CONTROL = re.compile(r"(ready|valid|credit|done)$|^sts_")
RTL_PORT = re.compile(r"^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)\s*,?\s*$", re.M)
RESET_RULE = re.compile(r"``rst_n``\s+must\s+stay\s+low\s+for\s+at\s+least\s+(\d+)\s+``clk``\s+cycles\s+"
                        r"and\s+``axil_rst_n``\s+for\s+at\s+least\s+(\d+)\s+``axil_clk``\s+cycles")
CLOCKS = ("clk", "axil_clk")
RESETS = {"rst_n": "clk", "axil_rst_n": "axil_clk"}


def fail(errors):
    for error in errors:
        print(f"reset_xcheck: FAIL: {error}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Inputs of the check
# ----------------------------------------------------------------------------

def rtl_ports(path, level):
    text = Path(path).read_text()
    header = re.search(rf"\bmodule\s+{level}\b.*?\)\s*;", text, re.S)
    if header is None:
        raise CheckError(f"no module {level} in {path}")
    ports = [(direction, width, name) for direction, width, name in RTL_PORT.findall(header.group())]
    if not ports:
        raise CheckError(f"no ports read from module {level} in {path}")
    return ports


def netlist_ports(paths, level):
    header = re.compile(rf"^\s*module\s+{level}\s*\(([^)]*)\)\s*;", re.M)
    for path in paths:
        match = header.search(Path(path).read_text())
        if match:
            return {name.strip() for name in match.group(1).split(",")}
    raise CheckError(f"module {level} is in none of the netlists")


def reset_cycles(interface):
    text = Path(interface).read_text()
    section = re.search(r"^5\.1 .*?(?=^5\.2 )", text, re.S | re.M)
    rule = RESET_RULE.search(section.group()) if section else None
    if rule is None:
        raise CheckError(f"the minimum reset lengths are not found in section 5.1 of {interface}")
    return {"rst_n": int(rule.group(1)), "axil_rst_n": int(rule.group(2))}


def clock_period(design_file):
    clocks = json.loads(Path(design_file).read_text()).get("clocks", [])
    for clock in clocks:
        if clock.get("port") == "clk":
            return float(clock["period_ns"])
    raise CheckError(f"no period of clk in {design_file}")


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def write_testbench(path, level, ports, controls, lengths, period_ns, cycles):
    names = [name for _, _, name in ports]
    has_axil = "axil_clk" in names
    lines = [
        "`timescale 1ns/1ps",
        "",
        "module reset_xcheck_tb;",
        "",
        f"  localparam real HALF   = {period_ns / 2:.4f};",
        f"  localparam int  CHECKS = {cycles};",
        "",
        "  logic clk = 1'b0;",
        "  always #(HALF) clk = !clk;",
    ]
    if has_axil:
        lines += [
            "",
            "  // axil_clk rises with every second rising edge of clk",
            "  logic axil_clk = 1'b0;",
            "  initial begin",
            "    #(HALF);",
            "    forever begin",
            "      axil_clk = 1'b1;",
            "      #(2 * HALF);",
            "      axil_clk = 1'b0;",
            "      #(2 * HALF);",
            "    end",
            "  end",
        ]
    resets = [name for name in RESETS if name in names]
    lines += [""] + [f"  logic {name} = 1'b0;" for name in resets]
    lines += [f"  wire {name};" for name in controls]

    # Idle inputs
    connections = []
    for direction, width, name in ports:
        if direction == "output":
            if name in controls:
                connections.append(f"    .{name} ({name})")
            continue
        if name in CLOCKS or name in RESETS:
            connections.append(f"    .{name} ({name})")
            continue
        value = "'1" if name.endswith("ready") else "'0"
        connections.append(f"    .{name} ({value})")
    lines += ["", f"  {level} u_dut (", ",\n".join(connections), "  );", ""]

    count = len(controls)
    quoted = ", ".join(f'"{name}"' for name in controls)
    lines += [
        f"  wire [{count - 1}:0] control = {{{', '.join(controls)}}};",
        f"  string name [{count}] = '{{{quoted}}};",
        f"  int    checked [{count}];",
        f"  int    unknown [{count}];",
        f"  int    first   [{count}];",
        f"  int    known   [{count}];",
        "  bit    released = 1'b0;",
        "  int    edges = 0;",
        "  int    after = 0;",
        "  logic  sample;",
        "",
        "  initial begin",
        f"    for (int i = 0; i < {count}; i++) begin",
        "      checked[i] = 0; unknown[i] = 0; first[i] = -1; known[i] = -1;",
        "    end",
        "  end",
        "",
        "  // Each clk edge, before the flops move",
        "  always @(clk) begin",
        f"    for (int i = 0; i < {count}; i++) begin",
        f"      sample = control[{count} - 1 - i];",
        "      if (!released) begin",
        "        if (sample !== 1'b0 && sample !== 1'b1) known[i] = -1;",
        "        else if (known[i] < 0) known[i] = edges;",
        "      end else if (after < 2 * CHECKS) begin",
        "        checked[i] = checked[i] + 1;",
        "        if (sample !== 1'b0 && sample !== 1'b1) begin",
        "          if (unknown[i] == 0) first[i] = after;",
        "          unknown[i] = unknown[i] + 1;",
        "        end",
        "      end",
        "    end",
        "    if (released) after = after + 1;",
        "    else edges = edges + 1;",
        "  end",
        "",
        "  // Resets held for their minimum length, released between edges",
        "  initial begin",
        "    fork",
    ]
    for name in resets:
        clock = RESETS[name]
        lines += [
            "      begin",
            f"        repeat ({lengths[name]}) @(posedge {clock});",
            "        @(negedge clk);",
            f"        {name} = 1'b1;",
            "      end",
        ]
    lines += [
        "    join",
        "    released = 1'b1;",
        "    wait (after >= 2 * CHECKS);",
        f"    for (int i = 0; i < {count}; i++) begin",
        '      $display("output %0s: checked %0d unknown %0d first %0d known %0d value %b",',
        f"               name[i], checked[i], unknown[i], first[i], known[i], control[{count} - 1 - i]);",
        "    end",
        '    $display("reset check finished");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


RESULT = re.compile(r"^output (\w+): checked (\d+) unknown (\d+) first (-?\d+) known (-?\d+) value (\w)$")


def judge(log, controls, cycles):
    lines = Path(log).read_text(errors="replace").splitlines()
    if "reset check finished" not in lines:
        return [f"the simulation did not finish its report (log {log})"], {}
    found = {}
    for line in lines:
        match = RESULT.match(line)
        if match:
            found[match.group(1)] = match.groups()[1:]
    errors = []
    for name in controls:
        if name not in found:
            errors.append(f"{name}: no result in {log}")
            continue
        checked, unknown, first = int(found[name][0]), int(found[name][1]), int(found[name][2])
        if checked != 2 * cycles:
            errors.append(f"{name}: {checked} edges checked, {2 * cycles} expected")
        if unknown:
            errors.append(f"{name}: unknown at {unknown} of {checked} clk edges after release, "
                          f"first at edge {first} (cycle {first // 2 + 1})")
    return errors, found


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset.")
    parser.add_argument("--level", required=True, help="module of the level (deint or deint_slice)")
    parser.add_argument("--rtl", required=True, help="RTL source of the level, read for its ports")
    parser.add_argument("--netlist", action="append", required=True,
                        help="gate netlist; repeat for the netlists of lower levels")
    parser.add_argument("--models", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--macro-model", action="append", default=[],
                        help="behavioural model of a macro")
    parser.add_argument("--interface", required=True, help="interface document, read for reset lengths")
    parser.add_argument("--design", required=True, help="design description, read for the clk period")
    parser.add_argument("--cycles", type=int, default=500, help="clk cycles checked after release")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for compile and run")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "result.txt").unlink(missing_ok=True)

    try:
        for path in [args.rtl, args.interface, args.design] + args.netlist + args.macro_model:
            if not Path(path).is_file():
                raise CheckError(f"{path} is missing")
        require_icarus()

        ports = rtl_ports(args.rtl, args.level)
        rtl_names = {name for _, _, name in ports}
        netlist_names = netlist_ports(args.netlist, args.level)
        if rtl_names != netlist_names:
            raise CheckError(f"the ports read from {args.rtl} differ from the netlist's: "
                             f"{' '.join(sorted(rtl_names ^ netlist_names))}")
        controls = [name for direction, width, name in ports
                    if direction == "output" and not width and CONTROL.search(name)]
        if not controls:
            raise CheckError(f"no control outputs among the ports of {args.level}")
        lengths = reset_cycles(args.interface)
        period_ns = clock_period(args.design)
        print(f"reset_xcheck: {len(controls)} control outputs: {' '.join(controls)}")
        print(f"reset_xcheck: " + ", ".join(f"{name} low for {lengths[name]} cycles of {clock}"
                                           for name, clock in RESETS.items()
                                           if name in [port[2] for port in ports]))

        cells = write_cell_models(args.models, out)
        write_testbench(out / "reset_xcheck_tb.sv", args.level, ports, controls, lengths,
                        period_ns, args.cycles)
        sources = [out / "reset_xcheck_tb.sv", cells] + args.macro_model + args.netlist
        image = out / "reset_xcheck.vvp"
        compile_time = run_tool(["iverilog", "-g2012", "-o", str(image), "-s", "reset_xcheck_tb"]
                                + [str(source) for source in sources], out / "compile.log", args.timeout)
        run_time = run_tool(["vvp", "-n", str(image)], out / "simulate.log",
                            max(1, args.timeout - int(compile_time)))
        errors, found = judge(out / "simulate.log", controls, args.cycles)
    except CheckError as error:
        fail([str(error)])

    summary = [f"{'output':<16} {'edges':>6} {'unknown':>8} {'known from edge':>16} {'last value':>11}"]
    for name in controls:
        result = found.get(name, ["0", "0", "-1", "-1", "?"])
        summary.append(f"{name:<16} {result[0]:>6} {result[1]:>8} {result[3]:>16} {result[4]:>11}")
    summary.append(f"icarus: compile {compile_time:.0f} s, run {run_time:.0f} s")
    verdict = "FAIL" if errors else "PASS"
    summary.append(f"reset check {verdict}: {len(controls)} outputs, {args.cycles} cycles after release")
    (out / "result.txt").write_text("\n".join(summary + errors) + "\n")
    print("\n".join(summary))
    if errors:
        fail(errors)


if __name__ == "__main__":
    main()
