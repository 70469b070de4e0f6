# deint: soft-bit deinterleaver and rate dematcher

`deint` is the uplink soft-bit deinterleaver and rate dematcher of a
base-station baseband, on ASAP7 at 943 ps (1.06 GHz) to the long-life grade.
It takes 8-bit LLRs from the demapper on a 256-bit AXI4-Stream, 32 a cycle,
collects each code block in one of six slices of 16 SRAMs each, combines
repeated soft bits by saturating add, and returns each block in pruned
bit-reversal deinterleaved order on four 64-bit decoder ports. Registers sit
on AXI4-Lite at half the core clock. The slice (`deint_slice`) is hardened
once and placed six times by the top (`deint`).

![Placed slice](doc/pictures/slice_placed.png)

The placed slice above: the 16 SRAMs stand in two facing pairs of columns,
with the per-bank registers in the channels and the read logic in the centre.

## Status

The design is not signed off. The RTL, the testbench and the reference model
are complete, the slice is placed at 943 ps and the top is placed on the
slice's views. The table gives the targets against the
measured results, each with the run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained workload, stream | 32,000 LLRs per 1,000 cycles | 32,000 | `+test=workload`, commit c7cb8b5 |
| Sustained workload, decoder ports | 32,000 LLRs per 1,000 cycles | 32,000 | `+test=workload`, commit c7cb8b5 |
| Harsh mix (one 8,192 block in eight) | stated, no bar | 21,507 in, 22,141 out | `+test=harsh`, commit c7cb8b5 |
| Testbench, 11 runs | all pass at both levels, under 40 s | pass, 23.3 s of simulation | run 06 |
| Mutants, all and control | 26 of 30, 14 of 20 | top 30 and 19, slice 28 and 20 | run 06 |
| Coverage, lines and branches | 90% | pass at both levels | `signoff run --only coverage`, commit 1064a1c |
| Slice cells at synthesis | about 22,000, ceiling 66,000 | 46,564 | run 01 |
| Top cells at synthesis | about 14,000, ceiling 42,000 | 48,258 (open) | run 04 |
| Slice setup WNS at SS, placed, ideal clock | -47 ps or better | +86.1 ps | run 03 |
| Top setup WNS at SS, placed, ideal clock | -47 ps or better | -748.0 ps (open) | run 04 |
| Slice utilization | 52% | 52% | run 03 |
| Channels between slices | at most 10 um | 4.3 um | run 04 |
| Die aspect ratio | 7:1 | 1,352.3 x 193.1 um (7.0) | run 04 |
| SLVT share | at most 35% | slice 21%, top 22% | runs 03 and 04 |
| Clock trees, routing, IR drop, DRC, LVS, sign-off | SIGNOFF PASS | not run yet | |

Closed: the function at both levels (bench, mutants, coverage), the sustained
rate in both directions, and the slice's placed timing at 943 ps. Open: the
top's placed timing, whose slice views still carry the unbuffered clock net of
the placed slice and whose band stages are not yet fenced beside their pairs
(run 04); the top's cell count; clock trees, routing, power and the whole
sign-off run.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | function, architecture, rates, reference model, floorplan and clocking |
| doc/interface.rst | ports, registers, transfer rules and resets |
| doc/design_review.rst | review findings of the plan and their cover |
| runs/ | the table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off, and OpenROAD-flow-scripts with its ASAP7 platform, Yosys with
read_slang, OpenROAD, OpenSTA, Verilator and KLayout. Only a `SIGNOFF PASS`
from `signoff` counts as signed off.

## Use

| Command | Does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: sign-off's lock, design, bench and mutants at both levels, the slice flow through global placement with its early sign-off and floorplan check, and the top's synthesis with its early sign-off |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run` at each level and the project's own checks (scan flush, four-state reset simulation, clock wiring per layer, SLVT share, utilization and channels, flat timing with end-of-life slack per clock) |
| `make model` | the reference model, reports in build/model |
| `make slice-final` | the slice to GDS, with its layout picture |
| `make slice-abstract` | the slice's LEF and its Liberty view for each corner, each corner in a session of its own |
| `make top-final` | the top to GDS on the slice's views |
| `make slice-placed-report`, `make top-placed-report` | placed timing, congestion and picture |

`build/` holds every result and is rebuilt from the committed files. A flow
stage is redone when the content of its inputs changes, not their dates
(scripts/stage_stamps.py).
