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

The routed slice above (run 18): the 16 SRAMs stand in two facing pairs of columns,
with the per-bank registers in the channels and the read logic in the centre.
The routed top (run 15) is doc/pictures/top_routed.png: six slices in a row
between the north band, which carries the stream, and the south band, which
carries the decoder ports.

## Status

The design is not signed off. The RTL is frozen (section 6.4 of the
specification, with the slice and die outlines); its last change, the
distributor's pair flags of design review DR-28, came before the slice's
layout of run 18. Design review DR-29 (run 21) now gives a reason to change
the distributor's write stages; the change is not made.

The slice is routed and its whole sign-off run ends with two open items
(run 20). Run 18's routed slice missed setup by 4.3 ps into an SRAM address;
a scripted stage of the flow now swaps 48 logic cells on the failing paths
one threshold down on the routed layout, which moves no pin, and sign-off
reads +12.3 ps of setup and +1.2 ps of hold. LVS, DRC, routing, equivalence,
gate-level simulation, bench, coverage, mutants, power and IR pass. Open:
transition at 70 pins at SS (the leaf buffers under the write issue unit's
gated clock, two of its registers' clock pins, and read arbiter data pins),
and the project's own checks of clock trunk layers (86.7% on M5 and M6) and
utilization (54.5% routed against 52%).

The top of the current RTL went through placement, the tree and global
routing on the routed slice's views (run 21). At the start of the tree
stage its setup repair with ideal clocks leaves -7.1 ps on one endpoint,
within the bar of -47 ps. After the tree, hold misses by up to 118.8 ps at
FF and 151.7 ps at SS on input ports into their first registers: the
grade's derates over the 1.35 ns clock insertion take 184.5 ps of a port's
window at SS, more than setup leaves, so the insertion of DR-24 has to come
down first. Global routing ends with an overflow
of 194,810, most of it west of the middle of the north band and over slice
2: each pair stage of the stream bus sends its 334 bits along the band to
both of its slices, and the band runs out of east-west tracks (design review
DR-29). Trials with one stage per slice route every east-west wire at
placement; with each flop's QN handed on, so that the data registers need
no inverters, the top has 1,349 cells fewer than now, but the broadcast
misses by up to 565.3 ps into the end slices' stages (run 22). Detailed
routing was stopped in its first pass. The last whole sign-off run of the
top is run 15, on the layout of run 14's RTL.

The table gives the targets against the measured results, each with the run
or commit that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained workload, stream | 32,000 LLRs per 1,000 cycles | 32,000 | `+test=workload`, commit ed35cea |
| Sustained workload, decoder ports | 32,000 LLRs per 1,000 cycles | 32,000 | `+test=workload`, commit ed35cea |
| Harsh mix (one 8,192 block in eight) | stated, no bar | 31,609 in, 29,543 out | `+test=harsh`, commit ed35cea |
| Saturated ports, N = 4,608 back to back | no gap | 0 gap cycles | `+test=cases`, commit ed35cea |
| Testbench, 12 runs | all pass, under 40 s | all pass at both levels | commit ed35cea |
| Mutants, all and control | 26 of 30, 14 of 20 | slice 30 and 20 (commit 7cc2f92); top 29 and 18 (96.7% and 90.0%), the 3 survivors argued equivalent (DR-27) | CI from a clean clone, commit 2ed976f |
| Coverage, lines and branches | 90% | slice 100% and 99.7%, top 100% and 99.8% (one branch of rtl/deint_side_control.sv missed) | sign-off's coverage check, commit bba730e |
| Slice cells at synthesis | about 22,000 | 46,170 in sign-off's count (run 20); run 11's 46,548 were 42,760 without buffers (sign-off's size check passes) | runs 11 and 20 |
| Top cells at synthesis | at most 42,000, buffers and ties aside (28,000 planned) | 41,162 without buffers and ties | DR-25 row |
| Slice setup at SS, routed, end of life | met | +12.3 ps after the threshold swap of 48 cells (sign-off); run 18 before it: -4.3 ps on 2 endpoints | run 20 |
| Slice hold, routed | met | +2.0 ps at FF, +1.2 ps at SS (sign-off) | run 20 |
| Slice transition | 60 ps on clocks, 100 ps on data | clock pins 94.7 ps at SS, 84.3 ps at TT on 2 registers; data 144.7 ps at SS; 70 pins over at SS (open) | run 20 |
| Slice IR drop | 0.6% | sign-off's IR check passes; 0.60% worst static drop in the flow's final stage | run 20 |
| Slice power at TT | stated | 28.4 mW | run 20 |
| Top setup WNS at SS, placed, ideal clock | -47 ps or better | -7.1 ps on 1 endpoint (slice 5's write valid) after the setup repair at the tree stage's start; the placed report before that repair: -115.2 ps (run 19) | run 21 |
| Top setup after the clock tree, SS | met | -256.3 ps on 156 endpoints, TNS -10.3 ns; input ports -38.3 and -59.1 ps (DR-25) | run 16 |
| Top hold after the clock tree and its repair | met | -118.8 ps at FF, -151.7 ps at SS, decoder ready inputs and the stream into their first registers (placement parasitics) | run 21 |
| Top setup, routed, SS, end of life | met | -1,309.8 ps, 1,847 of 26,189 endpoints, worst a scan link across the bands (sign-off) | run 15 |
| Top hold, routed | met | -117.9 ps at SS, -100.9 ps at FF, scan links and the stream's input stage (sign-off) | run 15 |
| Top global routing | no overflow | 194,810 after 20 extra passes, west of the middle of the north band and over slice 2 (open) | run 21 |
| Top detailed routing | no faults | 57,637 faults after two passes, most over slices 2 and 3; LVS finds 518 shorts | run 15 |
| Clock insertion, top, at SS | 0.8 ns (plan) | 1.35 ns mean at the registers (open, DR-24) | run 21 |
| Top clock skew between registers | balanced | mean arrivals of the 134 clock gates and ungated groups within 42.6 ps at SS | run 16 |
| axil_clk to clk at the register block | within 50 ps | 79.4 ps at SS, 21.2 ps at FF after the tree (open); run 15: 17.1 ps at SS after routing | run 21 |
| Slice port registers against the top's | balanced | within 12.4 ps of the register mean at SS and 20.5 ps at FF after the tree; run 15 routed: 155.8 ps apart (flat timing) | run 21 |
| Clock trunk on M5 and M6, slice | at least 95% of length | 86.7% (open) | run 20 |
| Clock trunk on M6 and M7, top | at least 95% of length | 92.5% (open) | run 15 |
| Slice utilization | 52% | 54.5% cells and SRAMs over the core after routing (open) | run 20 |
| Channels between slices | at most 10 um | 8.61 to 8.66 um | run 21 |
| Die aspect ratio | 7:1 | 1,337.69 x 191.16 um (7.0), 255,712 um2, on the slice of the current RTL | run 19 |
| SLVT share | at most 35% | slice 21.5% (run 20), top 9.1% (run 15) | runs 15 and 20 |
| Top IR drop | 1.4% | VDD 31.1%, VSS 9.0% (open) | run 15 |
| Slice sign-off | SIGNOFF PASS | SIGNOFF OPEN: 25 checks pass (LVS, DRC, routing, slack, equivalence, gate-level runs, bench, coverage, mutants, power, IR among them); open: clocks and electrical, the transition of signoff/pending | run 20 |
| Top sign-off | SIGNOFF PASS | not finished: 14 checks pass; electrical, slack, clocks, constrained, IR and LVS fail; DRC, routing and levels not reached | run 15 |

Closed: the function of both levels in RTL (bench, mutants, coverage), the
sustained rate in both directions, the cell count of both levels, the
slice's routed timing, LVS, DRC and IR, and the top's placed timing (run
21). Open: the slice's transition, clock trunk layers and routed
utilization; the top's global routing overflow, its hold at the input ports
after the tree, clock insertion (DR-24) and the axil_clk balance at SS, and
its detailed routing, GDS and sign-off on the current RTL (DR-29 first);
the read rates of DR-26.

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
| `make slice-final` | the slice to GDS, with the threshold swap on the routed layout ahead of the final report (flow/deint_slice/eco.tcl) and the layout picture |
| `make slice-abstract` | the slice's LEF and its Liberty view for each corner, each corner in a session of its own |
| `make top-final` | the top to GDS on the slice's views |
| `make power-sources` | writes the top's bump feed points for sign-off's IR analysis (signoff/deint.power.toml) |
| `make slice-placed-report`, `make top-placed-report` | placed timing, congestion and picture |

`build/` holds every result and is rebuilt from the committed files. A flow
stage is redone when the content of its inputs changes, not their dates
(scripts/stage_stamps.py).
