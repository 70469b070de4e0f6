# ----------------------------------------------------------------------------
# scan_flush_cells.py  Cell models and tool runs for netlist simulation
# ----------------------------------------------------------------------------

import os
import re
import shutil
import signal
import subprocess
import time
from pathlib import Path


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]

THRESHOLDS = ["R", "L", "SL"]

# The kit models every cell with zero delay. For Icarus, flop and latch outputs
# take 10 ps, so that a clock edge has passed every clock buffer and clock gate
# before any data moves; otherwise gated and buffered flops race their inputs.
FLOP_OUTPUT = re.compile(r"\bbuf \((QN?), (int_fwire_IQN?)\);")
FLOP_DELAY  = "buf #(0.01) (\\1, \\2);"

# Verilator updates a sequential primitive at once, so data would run through
# a whole chain in one edge, delays or not. For Verilator the kit's flop
# primitive is swapped for a register with a nonblocking update; the input
# logic of each cell stays the kit's.
FLOP_PRIMITIVE = re.compile(r"^(\s+)altos_dff \(", re.M)
FLOP_REGISTER  = """
module altos_dff_register (output reg q, input v, input clk, input d, input xcr);
  always @(posedge clk) q <= d;
endmodule
"""

RVT_SUFFIX       = re.compile(r"_ASAP7_75t_R\b")
MODULE_BLOCK     = re.compile(r"\bmodule\s+(\\?[^\s(;#]+)(.*?)\bendmodule\b", re.S)
PORT_DECLARATION = re.compile(
    r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:signed\s*)?(?:\[[^\]]*\]\s*)?"
    r"([A-Za-z_]\w*(?:\s*,\s*(?!input\b|output\b|inout\b)[A-Za-z_]\w*)*)")


def write_cell_models(model_dir, out_dir, simulator="icarus"):
    """One file with the kit's models for every threshold, flops made race-free."""
    model_dir = Path(model_dir)
    text = []
    changed = 0
    for name in MODEL_FILES:
        path = model_dir / name
        if not path.is_file():
            raise CheckError(f"cell model {path} is missing")
        source = path.read_text()
        if "SEQ" in name and simulator == "icarus":
            source, count = FLOP_OUTPUT.subn(FLOP_DELAY, source)
            changed += count
        elif "SEQ" in name:
            source, count = FLOP_PRIMITIVE.subn(r"\1altos_dff_register u_state (", source)
            changed += count
        for threshold in THRESHOLDS:
            text.append(f"// {name}, threshold {threshold}\n")
            text.append(RVT_SUFFIX.sub(f"_ASAP7_75t_{threshold}", source))
    if changed == 0:
        raise CheckError(f"no flop found to adapt for {simulator} in the models of {model_dir}")
    if simulator != "icarus":
        text.append(FLOP_REGISTER)
    out = Path(out_dir) / "cells_asap7.v"
    out.write_text("".join(text))
    return out


def pin_directions(paths):
    """Map of module name to {pin: direction}, read from model source."""
    directions = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
        for block in MODULE_BLOCK.finditer(text):
            pins = {}
            for declaration in PORT_DECLARATION.finditer(block.group(2)):
                for pin in declaration.group(2).split(","):
                    pins[pin.strip()] = declaration.group(1)
            directions[block.group(1).lstrip("\\")] = pins
    return directions


# ----------------------------------------------------------------------------
# Tool runs
# ----------------------------------------------------------------------------

def require_tool(name):
    path = shutil.which(name)
    if path is None:
        raise CheckError(f"tool '{name}' is not on PATH")
    return path


# Icarus 12 leaves the delayed signals of the kit's timing checks undriven,
# which breaks every flop model.
def require_icarus():
    require_tool("vvp")
    banner = subprocess.run([require_tool("iverilog"), "-V"], capture_output=True, text=True).stdout
    version = re.search(r"Icarus Verilog version (\d+)", banner)
    if version is None or int(version.group(1)) < 13:
        raise CheckError(f"Icarus Verilog 13 or later is needed, found: {banner.splitlines()[:1]}")


def run_tool(command, log, timeout, cwd=None, env=None):
    """Run one command into a log file; a non-zero exit or a time-out fails."""
    start = time.monotonic()
    with open(log, "w") as output:
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT,
                                   cwd=cwd, env=env, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{Path(command[0]).name} timed out after {timeout} s (log {log})")
    elapsed = time.monotonic() - start
    if status != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise CheckError(f"{Path(command[0]).name} exited with status {status} (log {log}):\n  "
                         + "\n  ".join(tail))
    return elapsed
