# deint: soft-bit deinterleaver and rate dematcher

`deint` is the uplink soft-bit deinterleaver and rate dematcher of a
base-station baseband, on ASAP7 at 943 ps (1.06 GHz) to the long-life grade.
It takes 8-bit LLRs from the demapper on a 256-bit AXI4-Stream, 32 a cycle,
collects each code block in one of six slices of 16 SRAMs each, combines
repeated soft bits by saturating add, and returns each block in pruned
bit-reversal deinterleaved order on four 64-bit decoder ports. Registers sit
on AXI4-Lite at half the core clock. The slice (`deint_slice`) is hardened
once and placed six times by the top (`deint`).

![Routed slice](doc/pictures/slice_routed.png)

The routed slice above: the 16 SRAMs stand in two facing pairs of columns,
with the per-bank registers in the channels and the read logic in the centre.

## Status

The design is not signed off. The slice is routed to GDS at 943 ps and has had
its first whole sign-off run. The top is synthesized and placed on the slice's
views and has its first clock tree, which misses its budget by far, so it has
no routed layout yet. The table gives the targets against the measured
results, each with the run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained workload, stream | 32,000 LLRs per 1,000 cycles | 32,000 | `+test=workload`, commit de05301 |
| Sustained workload, decoder ports | 32,000 LLRs per 1,000 cycles | 32,000 | `+test=workload`, commit de05301 |
| Harsh mix (one 8,192 block in eight) | stated, no bar | 32,000 in, 28,638 out | `+test=harsh`, commit de05301 |
| Saturated ports, N = 4,608 back to back | no gap | 8 gap cycles in 12 blocks (open, DR-19) | `+test=cases`, commit de05301 |
| Testbench, 12 runs | all pass, under 40 s | 11 pass, cases fails (listed), 25.8 s of simulation | commit de05301 |
| Mutants, all and control | 26 of 30, 14 of 20 | slice 29 and 20; top not measured while cases fails | slice run 09 |
| Coverage, lines and branches | 90% | slice 100% and 99.6%; top not measured while cases fails | slice run 09 |
| Slice cells at synthesis | about 22,000 | 46,564 | run 07 |
| Top cells at synthesis | about 14,000 | 48,317 | run 08 |
| Slice setup at SS, routed, end of life | met | met in both modes | run 09 |
| Slice hold at SS and FF, routed | met | -2.4 ps, 2 SRAM data inputs (open) | run 09 |
| Top setup WNS at SS, placed, ideal clock | -47 ps or better | -272.6 ps (open) | run 08 |
| Clock insertion, top | 0.8 ns at SS | 1.00 to 2.26 ns, skew 1.26 ns (open) | run 08 |
| Clock trunk on M5 and M6, slice | at least 95% of length | 86.8% (open) | run 09 |
| Slice utilization | 52% | 52.2% placed, 57.7% routed | runs 07 and 09 |
| Channels between slices | at most 10 um | 8.63 um | run 08 |
| Die aspect ratio | 7:1 | 1,339.47 x 191.43 um (7.0) | run 08 |
| SLVT share | at most 35% | slice 16.9% | run 09 |
| Slice sign-off | SIGNOFF PASS | not passed, see run 09 and signoff/pending | run 09 |
| Top routing, GDS, sign-off | SIGNOFF PASS | not run | |

Closed: the function of the slice (bench, mutants, coverage), the sustained
rate in both directions, and the slice's setup at 943 ps after routing. Open:
the port gaps of design review DR-19, which keep the top's bench, coverage and
mutants from passing; the cell counts at both levels; the slice's clock slews
at its SRAM clock gates, its trunk layers and its last hold misses; the top's
clock tree, routing and sign-off.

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
