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
The routed top (run 25) is doc/pictures/top_routed.png: six slices in a row
between the north band, which carries the stream, and the wider south band,
which carries the decoder ports.

## Status

The design is not signed off. The RTL is frozen (section 6.4 of the
specification, with the slice and die outlines); its last change gives each
slice a write stage of its own in the distributor, for the north band's
east-west tracks (design review DR-29, run 23).

The slice is routed and its whole sign-off run ends with two open items
(runs 20 and 25). Run 18's routed slice missed setup by 4.3 ps into an SRAM address;
a scripted stage of the flow now swaps 48 logic cells on the failing paths
one threshold down on the routed layout, which moves no pin, and sign-off
reads +12.3 ps of setup and +1.2 ps of hold. LVS, DRC, routing, equivalence,
gate-level simulation, bench, coverage, mutants, power and IR pass. Open:
transition at 69 pins at SS (the leaf buffers under the write issue unit's
gated clock, two of its registers' clock pins, and read arbiter data pins),
and the project's own checks of clock trunk layers (86.7% on M5 and M6) and
utilization (54.5% routed against 52%).

The top is routed with no detailed routing fault and has a whole sign-off
run (run 25): SIGNOFF FAIL, where seven of the eight failed checks failed
only on pending rows of run 23 that nothing fails under any more (removed
since) and IR on a new item (row added); those checks, run again with the
new rows, pass or are open under them. The slice row now sits 5.13 um north of
the middle, so that the south band, which carries the decoder ports'
windows, the capture buffers and the lanes, is 30.5 um high and the north
band 20.5 um: at global routing after the tree the most loaded band layer
took 65% of its tracks with equal bands and 54% now, global routing has no
overflow, and the router's six passes end with no fault (34,178 after the
first). The fixes of run 24 hold at sign-off: every port meets a buffer,
every loaded net has full parasitics and no path crosses between the clocks
unbound. Open at the top: setup -347.2 ps at SS, from the distributor's
reset stage to the clock gate of slice 5's write stage 1 mm east; hold
-232.2 ps at SS and -150.7 ps at FF from the counters into the AXI4-Lite
read data, where flat timing reads the counters' clock 311.9 ps before
``axil_clk`` (DR-24); slew at 3,272 pins, the slices' scan outputs and wire
buffers on the routed parasitics; clock-pin slew on 3 pins; IR drop 15.4%
on VDD; the clock trunk's layers (86.3% on M6 and M7). The top of this run
was placed and routed on the slice's views from its global routing (the
abstract is identical to the routed slice's), and signed off with the
routed slice's views; the committed flow builds it on the routed slice's
views, which has not been run.

The table gives the targets against the measured results, each with the run
or commit that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained workload, stream | 32,000 LLRs per 1,000 cycles | 32,000 | `+test=workload`, commit ed35cea |
| Sustained workload, decoder ports | 32,000 LLRs per 1,000 cycles | 32,000 | `+test=workload`, commit ed35cea |
| Harsh mix (one 8,192 block in eight) | stated, no bar | 31,609 in, 29,543 out | `+test=harsh`, commit ed35cea |
| Saturated ports, N = 4,608 back to back | no gap | 0 gap cycles | `+test=cases`, commit ed35cea |
| Testbench, 12 runs | all pass, under 40 s | all pass at both levels | commit ed35cea |
| Mutants, all and control | 26 of 30, 14 of 20 | slice 30 and 20 (commit 7cc2f92); top 29 and 19 (96.7% and 95.0%), the 2 survivors among the 3 argued equivalent (DR-27) | top: commit bff5072; CI from a clean clone, commit 9546f94 |
| Coverage, lines and branches | 90% | slice 100% and 99.7%, top 100% and 99.8% (one branch of rtl/deint_side_control.sv missed) | sign-off's coverage check, commit bba730e |
| Slice cells at synthesis | about 22,000 | 46,170 in sign-off's count (run 20); run 11's 46,548 were 42,760 without buffers (sign-off's size check passes) | runs 11 and 20 |
| Top cells at synthesis | at most 42,000, buffers and ties aside (28,000 planned) | 45,470 with buffers and ties, sign-off's size check passes | run 23 |
| Slice setup at SS, routed, end of life | met | +12.3 ps after the threshold swap of 48 cells (sign-off); run 18 before it: -4.3 ps on 2 endpoints | run 20 |
| Slice hold, routed | met | +2.0 ps at FF, +1.2 ps at SS (sign-off) | run 20 |
| Slice transition | 60 ps on clocks, 100 ps on data | clock pins 94.7 ps at SS, 84.3 ps at TT on 2 registers; data 144.7 ps at SS; 70 pins over at SS (open) | run 20 |
| Slice IR drop | 0.6% | sign-off's IR check passes; 0.60% worst static drop in the flow's final stage | run 20 |
| Slice power at TT | stated | 28.4 mW | run 20 |
| Top setup WNS at SS, placed, ideal clock | -47 ps or better | +3.3 ps after the setup repair at the tree stage's start (27 s); -245.5 ps on 6 endpoints before it | run 23 |
| Top setup after the clock tree, SS | met | -256.3 ps on 156 endpoints, TNS -10.3 ns; input ports -38.3 and -59.1 ps (DR-25) | run 16 |
| Top hold after the clock tree and its repair | met | -85.2 ps at a decoder port's skid register after 8,385 hold buffers (placement parasitics) | run 25 |
| Top setup, routed, SS, end of life | met | -347.2 ps, 796 of 28,824 endpoints, worst the distributor's reset stage into slice 5's write stage clock gate; -39.6 ps at TT (sign-off; flat timing the same) | run 25 |
| Top hold, routed | met | -232.2 ps at SS, -150.7 ps at FF, counters into the AXI4-Lite read data (sign-off); flat timing's block skew -311.9 ps at SS | run 25 |
| Top global routing | no overflow | 0 (run 23: 1,065) | run 25 |
| Top detailed routing | no faults | 0 after six passes (34,178 after the first); sign-off's routing check and LVS pass | run 25 |
| Clock insertion, top, at SS | 0.8 ns (plan) | 1.30 ns mean at the registers (open, DR-24) | run 25 |
| Top clock skew between registers | balanced | mean arrivals of the 135 clock gates and ungated groups within 28.9 ps at SS after the tree; port registers within sign-off's bar; counters' registers 311.9 ps before axil_clk on the crossing paths (flat timing, SS) | run 25 |
| axil_clk to clk at the register block | within 50 ps | 39.4 ps at SS, 44.9 ps at FF after the tree | run 25 |
| Slice port registers against the top's | balanced | within 7.1 ps of the register mean at SS and 23.5 ps at FF after the tree; slices' mean arrivals spread 82.5 ps at SS (flat timing) | run 25 |
| Clock trunk on M5 and M6, slice | at least 95% of length | 86.7% (open) | runs 20 and 25 |
| Clock trunk on M6 and M7, top | at least 95% of length | 86.3% (open) | run 25 |
| Slice utilization | 52% | 54.5% cells and SRAMs over the core after routing (open) | run 20 |
| Channels between slices | at most 10 um | 8.59 to 8.68 um | run 25 |
| Die aspect ratio | 7:1 | 1,337.69 x 191.16 um (7.0), 255,712 um2, on the slice of the current RTL; bands 30.5 um south and 20.5 um north | runs 19 and 25 |
| SLVT share | at most 35% | slice 21.5%, top 14.1% | run 25 |
| Top IR drop | 1.4% | VDD 15.4%, VSS 9.2% (open) | run 25 |
| Slice sign-off | SIGNOFF PASS | SIGNOFF OPEN: 25 checks pass (LVS, DRC, routing, slack, equivalence, gate-level runs, bench, coverage, mutants, power, IR among them); open: clocks and electrical, the transition of signoff/pending | runs 20, 24 and 25 |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 19 checks pass, routing, DRC, LVS, parasitics and constrained among them; seven checks failed only on stale pending rows (removed); electrical (slew), clocks (clock-pin slew), IR fail; slack and levels open | run 25 |

Closed: the function of both levels in RTL (bench, mutants, coverage), the
sustained rate in both directions, the cell count of both levels, the
slice's routed timing, LVS, DRC and IR, the top's global and detailed
routing, its LVS, parasitics, port buffers, port-register skew and clock
crossings (run 25). Open: the slice's transition, clock trunk layers and
routed utilization; the top's setup (a reset into a clock gate 1 mm away)
and hold (the counters' clock against axil_clk), its transition, clock-pin
slew, IR drop and clock trunk layers, the clock insertion (DR-24), and the
read rates of DR-26.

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
| `make top-global-route` | the top through global routing, to judge a floorplan before detailed routing |
| `make top-final` | the top to GDS on the slice's views |
| `make power-sources` | writes the top's bump feed points for sign-off's IR analysis (signoff/deint.power.toml) |
| `make slice-placed-report`, `make top-placed-report` | placed timing, congestion and picture |

`build/` holds every result and is rebuilt from the committed files. A flow
stage is redone when the content of its inputs changes, not their dates
(scripts/stage_stamps.py).
