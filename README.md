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

The design is not signed off. The slice is routed to GDS at 943 ps, with setup
and hold met at every corner, and its whole sign-off run leaves three items
open (runs 11 and 14). Run 17 found their causes and changed the slice's flow:
the SRAM banks of a column stand one row apart, clock sinks across an SRAM
column move to a net on their own side, the SRAM clock gates are ICGx8DC, and
hold is repaired at the fast corner's own derates, which cut the hold buffers
after the tree from 10,892 to 1,511. Its layout is through global routing;
detailed routing, GDS and sign-off of it are still to run (`make slice-route`
goes on from global routing). The top meets its timing at placement with ideal
clocks (run 13). Its clock trunk is now built by script, with the branches
padded to the latest: the clock gates' and register groups' mean arrivals lie
within 44.6 ps at SS, where the registers of run 13 spread over 1.07 ns
(design review DR-24), and the tree step needs 3 hold buffers in place of
2,479 (run 14). Setup after the tree misses by up to 243 ps, on the paths
from input ports into load enables across a band (DR-25). The top is not yet
routed: its global routing after the tree ends with an overflow of 19,257,
most of it at the middle of the north band where the stream enters, and the
layout goes on to detailed routing with it (run 14). The table gives the targets
against the measured results, each with the run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained workload, stream | 32,000 LLRs per 1,000 cycles | 32,000 | `+test=workload`, commit ed0cf3e |
| Sustained workload, decoder ports | 32,000 LLRs per 1,000 cycles | 32,000 | `+test=workload`, commit ed0cf3e |
| Harsh mix (one 8,192 block in eight) | stated, no bar | 32,000 in, 28,638 out | `+test=harsh`, commit ed0cf3e |
| Saturated ports, N = 4,608 back to back | no gap | 8 gap cycles in 12 blocks (open, DR-19) | `+test=cases`, commit ed0cf3e |
| Testbench, 12 runs | all pass, under 40 s | 11 pass, cases fails (listed) | commit ed0cf3e |
| Mutants, all and control | 26 of 30, 14 of 20 | slice 29 and 20; top not measured while cases fails | run 11 |
| Coverage, lines and branches | 90% | slice passes; top not measured while cases fails | run 11 |
| Slice cells at synthesis | about 22,000 | 46,548, 42,760 without buffers (sign-off's size check passes) | run 11 |
| Top cells at synthesis | at most 42,000, buffers and ties aside (28,000 planned) | 41,502 without buffers and ties (sign-off's size check passes) | run 13 |
| Slice setup at SS, routed, end of life | met | +9.1 ps | run 11 |
| Slice hold, routed | met | +5.0 ps at FF | run 11 |
| Slice clock-pin slew | 60 ps | 162 ps at SS on 83 leaf pins (open) | run 11 |
| Slice IR drop | 0.6% | 0.30% | run 11 |
| Slice power at TT | stated | 29.3 mW | run 11 |
| Top setup WNS at SS, placed, ideal clock | -47 ps or better | +33.2 ps, TNS 0 | run 13 |
| Top hold at FF, placed | met | +10.5 ps | run 13 |
| Clock insertion, top, at SS | 0.8 ns (plan) | 1.12 ns mean at the registers (open, DR-24) | run 14 |
| Top setup after the clock tree, SS | met | -242.9 ps on 1,116 endpoints, the input ports' paths (open, DR-25) | run 14 |
| Top hold after the clock tree and its repair | met | -74.1 ps at FF on 57 endpoints, with 3 hold buffers (open) | run 14 |
| Top clock skew between registers | balanced | mean arrivals of the 122 clock gates and ungated groups within 44.6 ps at SS | run 14 |
| axil_clk to clk at the register block | within 50 ps | 17.6 ps at SS, 7.3 ps at FF | run 14 |
| Slice port registers against the top's | balanced | -10 to +16 ps at SS, +5 to +20 ps at FF | run 14 |
| Clock trunk on M5 and M6, slice | at least 95% of length | 87.7% (open) | run 11 |
| Slice utilization | 52% | 47.6% placed cells, 57.7% with macros and halos | run 11 |
| Channels between slices | at most 10 um | 8.63 um | run 08 |
| Die aspect ratio | 7:1 | 1,339.47 x 191.43 um (7.0) | run 08 |
| SLVT share | at most 35% | slice 17.0% | run 11 |
| Slice sign-off | SIGNOFF PASS | SIGNOFF OPEN: 25 checks pass; open: clock slew (electrical, clocks), 12 M4 spacing faults | runs 11 and 14 |
| Top routing, GDS, sign-off | SIGNOFF PASS | global routing after the tree ends with an overflow of 19,257, most at the middle of the north band and over slice 2; detailed routing, GDS and sign-off not run yet | run 14 |

Closed: the function of the slice (bench, gate-level runs, mutants,
coverage), its timing at every corner after routing, its IR drop, the
sustained rate in both directions, the top's placed timing and the cell count
of both levels. Open: the port gaps of design review DR-19, which keep the
top's bench, coverage and mutants from passing; the top's clock insertion
(DR-24); the input ports' paths into load enables (DR-25); the slice's
clock-pin slew, trunk layers and last spacing faults; the top's routing and
sign-off.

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
| `make power-sources` | writes the top's bump feed points for sign-off's IR analysis (signoff/deint.power.toml) |
| `make slice-placed-report`, `make top-placed-report` | placed timing, congestion and picture |

`build/` holds every result and is rebuilt from the committed files. A flow
stage is redone when the content of its inputs changes, not their dates
(scripts/stage_stamps.py).
