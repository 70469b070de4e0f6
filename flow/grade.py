#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# grade.py  Long-life grade applied to a copy of ASAP7
# ----------------------------------------------------------------------------

import argparse
import gzip
import re
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

# ----------------------------------------------------------------------------
# Grade
# ----------------------------------------------------------------------------

DATA_TRANSITION_PS  = 100
CLOCK_TRANSITION_PS = 60
OCV                 = 0.05
END_OF_LIFE         = 0.05

HEADER = "Written by flow/grade.py from the ASAP7 platform; do not edit."

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# The transition limits are written into the Liberty copy as well as into the
# SDC, so that every tool that reads the kit keeps them, with or without an SDC.

TIME_UNIT      = re.compile(r'time_unit\s*:\s*"1(ps|ns)"')
MAX_TRANSITION = re.compile(r"((?:default_)?max_transition\s*:\s*)([0-9.eE+-]+)(\s*;)")
CLOCK_PIN      = re.compile(r"^(\s*)clock\s*:\s*true\s*;[ \t]*$", re.M)
PIN_BODY_END   = re.compile(r"\b(?:timing|internal_power|pin|bus)\s*\(|\}")


def grade_liberty(source, target):
    opener = gzip.open if source.suffix == ".gz" else open
    with opener(source, "rt") as stream:
        text = stream.read()

    scale = 1.0 if TIME_UNIT.search(text).group(1) == "ps" else 1e-3
    data_limit = DATA_TRANSITION_PS * scale
    clock_limit = CLOCK_TRANSITION_PS * scale

    def cap(match):
        value = min(float(match.group(2)), data_limit)
        return f"{match.group(1)}{value:g}{match.group(3)}"

    text = MAX_TRANSITION.sub(cap, text)

    # Clock pins of registers, gates and macros take the clock net limit
    pieces = []
    start = 0
    for match in CLOCK_PIN.finditer(text):
        end = PIN_BODY_END.search(text, match.end()).start()
        attributes = text[match.end():end]
        limit = f"max_transition : {clock_limit:g};"
        if MAX_TRANSITION.search(attributes):
            attributes = MAX_TRANSITION.sub(lambda found: f"{found.group(1)}{clock_limit:g}{found.group(3)}", attributes)
            pieces.append(text[start:match.end()] + attributes)
        else:
            pieces.append(f"{text[start:match.end()]}\n{match.group(1)}{limit}{attributes}")
        start = end
    text = "".join(pieces) + text[start:]

    data = f"/* {HEADER} */\n{text}".encode()
    if source.suffix == ".gz":
        data = gzip.compress(data, compresslevel=1, mtime=0)
    return f"{'graded' if write_if_changed(target, data) else 'kept  '} {target.name}"

# ----------------------------------------------------------------------------
# Parasitic estimates
# ----------------------------------------------------------------------------

# Clock nets are estimated on the level's clock layers, MIN_CLK_ROUTING_LAYER to
# MAX_CLK_ROUTING_LAYER, where global routing puts every clock net above the
# leaves. Both names are kept in every stage, unlike MAX_ROUTING_LAYER.
CLOCK_RC = """\
# Clock wires on the clock layers of the level
# {header}
if {{[info exists ::env(MIN_CLK_ROUTING_LAYER)] && [info exists ::env(MAX_CLK_ROUTING_LAYER)]}} {{
  regexp {{M(\\d+)}} $::env(MIN_CLK_ROUTING_LAYER) -> clock_bottom
  regexp {{M(\\d+)}} $::env(MAX_CLK_ROUTING_LAYER) -> clock_top
  set clock_layers {{}}
  for {{set level $clock_bottom}} {{$level <= $clock_top}} {{incr level}} {{
    lappend clock_layers M$level
  }}
  set_wire_rc -clock -layers $clock_layers
}} else {{
  {original}
}}
"""


def grade_set_rc(source, target):
    text = source.read_text()
    original = re.findall(r"^set_wire_rc -clock .*$", text, flags=re.M)
    if len(original) != 1:
        raise SystemExit(f"{source}: expected one clock wire setting, found {len(original)}")
    replacement = CLOCK_RC.format(header=HEADER, original=original[0]).rstrip()
    text = text.replace(original[0], replacement)
    write_if_changed(target, text.encode())

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The derates go into an SDC fragment that the mode SDCs source, and not into
# the Liberty copy, because the end-of-life factor is late only and applies at
# the slow corner alone, and sign-off reads derates from the SDC.

GRADE_SDC = f"""\
# ----------------------------------------------------------------------------
# grade.sdc  Derates and transition limits of the long-life grade
# ----------------------------------------------------------------------------
# {HEADER}

# Derates
# Sign-off times one corner a session and names its role. A flow session holds
# the slow and fast corners together, and the slow values then apply to both.
set grade_role slow
if {{[info exists ::SIGNOFF_ROLE]}} {{
  set grade_role $::SIGNOFF_ROLE
}}
set ::grade_end_of_life [expr {{$grade_role eq "slow" ? {1 + END_OF_LIFE:.4g} : 1.0}}]
set_timing_derate -early -cell_delay {1 - OCV:.4g}
set_timing_derate -late  -cell_delay [expr {{{1 + OCV:.4g} * $::grade_end_of_life}}]
set_timing_derate -early -net_delay  {1 - OCV:.4g}
set_timing_derate -late  -net_delay  {1 + OCV:.4g}

# Transition limits
set_max_transition {DATA_TRANSITION_PS} [current_design]
set_max_transition -clock_path {CLOCK_TRANSITION_PS} [all_clocks]
"""

# ----------------------------------------------------------------------------
# Copy
# ----------------------------------------------------------------------------


# Unchanged files keep their time, so that make rebuilds nothing after them.
def write_if_changed(target, data):
    if target.is_file() and not target.is_symlink() and target.read_bytes() == data:
        return False
    if target.is_symlink():
        target.unlink()
    target.write_bytes(data)
    return True


def link(source, target):
    if target.is_symlink() and target.resolve() == source.resolve():
        return
    if target.is_symlink() or target.exists():
        target.unlink()
    target.symlink_to(source.resolve())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kit", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    kit = arguments.kit
    output = arguments.output
    output.mkdir(parents=True, exist_ok=True)

    for entry in sorted(kit.iterdir()):
        if entry.name not in ("lib", "setRC.tcl"):
            link(entry, output / entry.name)

    grade_set_rc(kit / "setRC.tcl", output / "setRC.tcl")

    jobs = []
    for folder in sorted((kit / "lib").iterdir()):
        (output / "lib" / folder.name).mkdir(parents=True, exist_ok=True)
        for entry in sorted(folder.iterdir()):
            target = output / "lib" / folder.name / entry.name
            if entry.name.endswith((".lib", ".lib.gz")):
                jobs.append((entry, target))
            else:
                link(entry, target)

    with ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
        for result in pool.map(grade_liberty, *zip(*jobs)):
            print(result)

    # Written last, as the make target of the whole copy
    write_if_changed(output / "grade.sdc", GRADE_SDC.encode())
    (output / "grade.sdc").touch()
    print(f"grade: {len(jobs)} Liberty files in {output}")


if __name__ == "__main__":
    main()
