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
The routed top (run 31) is doc/pictures/top_routed.png: six slices in a row
between the north band, which carries the stream, and the wider south band,
which carries the decoder ports, under the M8 straps of the grid.

## Status

The design is not signed off. The RTL is frozen (section 6.4 of the
specification, with the slice and die outlines); its last change puts a
``clk`` register at the ``axil_clk`` end of each path between the two clocks
in the register block, and the first of ``CTRL``'s three stages to the core
beside it, so that the pins' skew can be repaired on one flop (run 29).

The slice is routed and its whole sign-off run ends with two open items
(runs 20 and 25). Run 18's routed slice missed setup by 4.3 ps into an SRAM address;
a scripted stage of the flow now swaps 48 logic cells on the failing paths
one threshold down on the routed layout, which moves no pin, and sign-off
reads +12.3 ps of setup and +1.2 ps of hold. The SRAM has a typical view
only, derated 10% each way in its cell delays, so every routed timing figure
of the slice, and of the top, which times the slice by its abstract, is an
estimate on that view. LVS, DRC, routing, equivalence,
gate-level simulation, bench, coverage, mutants, power and IR pass. Open:
transition at 69 pins at SS (the leaf buffers under the write issue unit's
gated clock, two of its registers' clock pins, and read arbiter data pins),
and the project's own checks of clock trunk layers (86.7% on M5 and M6) and
utilization (54.5% routed against 52%).

The top was built by the committed flow on the routed slice's views and
taken through sign-off in run 31: SIGNOFF OPEN, every open item under its
pending row. Its RTL gives each slice's write stage a local
reset register and flags stored inverted, and takes every path between
``clk`` and ``axil_clk`` from one flop to one flop, through a ``clk``
register at the register block. Both mode SDCs add the pins' skew of 50 ps
(specification, section 7) to the uncertainty of every path between the
two clocks. The grid has M8 at 6.4 um and core straps up to 0.54 um from
the slices, and the bumps are modelled as an area array (one a rail every
40 um both ways), which the integration must provide. The hold repairs may
use the kit's hold buffers, and global routing ends with no overflow. A
scripted repair of the routed top, on its extracted parasitics, balances
``axil_clk`` to ``clk`` at the register block (271 ps apart at SS on the
routed layout, 28 ps after it), puts repeaters on clock pins over the
limit, takes hold buffers off paths that miss setup, sizes cells and swaps
thresholds for setup, repairs hold with the scan inputs' first stages, and
routes the changed nets again with no fault. A last stage, on the finished
layout, takes each cell on a crossing path that misses setup one threshold
faster where hold through it keeps 10 ps (one hold buffer in run 31). Every
crossing is met with the pins' skew: sign-off reads setup +3.5 ps into the
read data and +13.6 ps from ``CTRL`` into the control chain at SS, and hold
+37.5 ps and +60.1 ps at FF.
Open at the top: setup -127.7 ps at SS on 103 endpoints (TNS -2.2 ns),
worst in the distributor's stage payload; hold -59.2 ps at SS and -38.4 ps
at FF at the decoder ports' ready inputs, in both modes; slew at 3,544 pins
(no design repair after placement: the flow's own estimate counted 582 pins
at global routing in run 28, so the growth lies between global routing and the
routed layout's extraction); clock-pin slew 76.9 ps at TT on one pin; the
clock trunk's layers (86.8% on M6 and M7); and the repair's removal of
hold buffers, whose room of 35 ps lies below a hold buffer's delay at FF
(hold -62.5 ps before it, -152.0 ps after it and -55.0 ps after the hold
repair, in the finishing stage's report).

The table gives the targets against the measured results, each with the run
or commit that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained workload, stream | 32,000 LLRs per 1,000 cycles | 32,000 | `+test=workload`, commit ed35cea |
| Sustained workload, decoder ports | 32,000 LLRs per 1,000 cycles | 32,000 | `+test=workload`, commit ed35cea |
| Harsh mix (one 8,192 block in eight) | stated, no bar | 32,000 in, 28,960 out (31,609 and 29,543 before the register block's read took a cycle more, which shifts the run's stimulus) | `+test=harsh`, commit 7b3d1de |
| Saturated ports, N = 4,608 back to back | no gap | met from S = 0: 0 gap cycles in `+test=cases` and over 40 blocks; from random starts without filler, 40 blocks lose 0.5 to 2 cycles from the 8th block's first beat to the 32nd block's last (about 4,033 cycles, 31.98 to 32.00 LLRs a cycle, 8 seeds; DR-19) | `+test=cases`, commit ed35cea; `+test=rates`, run 29 |
| Testbench, 12 runs | all pass, under 40 s | all pass at both levels | commit ed35cea |
| Mutants, all and control | 26 of 30, 14 of 20 | slice 30 and 20 (commit 7cc2f92); top 29 and 19 (96.7% and 95.0%), the 2 survivors among the 3 argued equivalent (DR-27) | top: commit bff5072; CI from a clean clone, commit 9546f94 |
| Coverage, lines and branches | 90% | slice 100% and 99.7%, top 100% and 99.8% (one branch of rtl/deint_side_control.sv missed) | sign-off's coverage check, commit bba730e |
| Slice cells at synthesis | about 22,000 | 46,170 in sign-off's count (run 20); run 11's 46,548 were 42,760 without buffers (sign-off's size check passes) | runs 11 and 20 |
| Top cells at synthesis | at most 42,000, buffers and ties aside (28,000 planned) | 45,470 with buffers and ties, sign-off's size check passes | run 23 |
| Slice setup at SS, routed, end of life | met | estimate on the SRAM's typical view: +12.3 ps after the threshold swap of 48 cells (sign-off); run 18 before it: -4.3 ps on 2 endpoints | run 20 |
| Slice hold, routed | met | estimate on the SRAM's typical view: +2.0 ps at FF, +1.2 ps at SS (sign-off) | run 20 |
| Slice transition | 60 ps on clocks, 100 ps on data | clock pins 94.7 ps at SS, 84.3 ps at TT on 2 registers; data 144.7 ps at SS; 70 pins over at SS (open) | run 20 |
| Slice IR drop | 0.6% | sign-off's IR check passes; 0.60% worst static drop in the flow's final stage | run 20 |
| Slice power at TT | stated | 28.4 mW | run 20 |
| Top setup WNS at SS, placed, ideal clock | -47 ps or better | +3.3 ps after the setup repair at the tree stage's start (27 s); -245.5 ps on 6 endpoints before it | run 23 |
| Top setup after the clock tree, SS | met | -256.3 ps on 156 endpoints, TNS -10.3 ns; input ports -38.3 and -59.1 ps (DR-25) | run 16 |
| Top hold after the clock tree and its repair | met | -85.2 ps at a decoder port's skid register after 8,385 hold buffers (placement parasitics) | run 25 |
| Top setup, routed, SS, end of life | met | estimate on the SRAM's typical view: -127.7 ps, 103 of 28,956 endpoints, TNS -2.2 ns, worst u_distributor/u_s1_data into stage 5's payload (sign-off); run 26: -274.3 ps on 396 | run 31 |
| Top hold, routed | met | estimate on the SRAM's typical view: -59.2 ps at SS (38 endpoints), -26.8 ps at TT, -38.4 ps at FF at dec0_ready and dec1_ready into the crossbar's skid registers, the same in shift mode (sign-off) | run 31 |
| Top global routing | no overflow | 0 after the tree with the kit's hold buffers | run 30 |
| Top detailed routing | no faults | 0 after the repair's incremental routing (the flow's six passes left 4: 34,208 after the first); sign-off's routing, DRC and LVS checks pass | run 30 |
| Clock insertion, top, at SS | 0.8 ns (plan) | 1.30 ns mean at the registers (open, DR-24) | run 25 |
| Top clock skew between registers | balanced | mean arrivals of the 135 clock gates and ungated groups within 28.9 ps at SS after the tree; port registers within sign-off's bar; counters' registers 311.9 ps before axil_clk on the crossing paths (flat timing, SS) | run 25 |
| axil_clk to clk at the register block | within 50 ps | 28.1 ps at SS, 24.2 ps at FF after the repair of the routed top (270.8 and 163.7 ps before it), axil_clk the later | run 30 |
| Crossings between clk and axil_clk with the pins 50 ps apart | met | sign-off at SS: setup +3.5 ps into the read data, +13.6 ps from CTRL into the control chain's first stage (-10.5 ps in run 30, before the last stage's threshold swap); at FF, the worst corner for hold: +37.5 ps into the read data, +60.1 ps into CTRL's clk register | run 31 |
| Slice port registers against the top's | balanced | within 7.1 ps of the register mean at SS and 23.5 ps at FF after the tree; slices' mean arrivals spread 82.5 ps at SS (flat timing) | run 25 |
| Clock trunk on M5 and M6, slice | at least 95% of length | 86.7% (open) | runs 20 and 25 |
| Clock trunk on M6 and M7, top | at least 95% of length | 86.8% (open) | run 30 |
| Slice utilization | 52% | 54.5% cells and SRAMs over the core after routing (open) | run 20 |
| Channels between slices | at most 10 um | 8.59 to 8.68 um | run 25 |
| Die aspect ratio | 7:1 | 1,337.69 x 191.16 um (7.0), 255,712 um2, on the slice of the current RTL; bands 30.5 um south and 20.5 um north | runs 19 and 25 |
| SLVT share | at most 35% | slice 21.5% (run 25), top 13.9% (run 30) | runs 25 and 30 |
| Top IR drop | 1.4% | VDD 1.04%, VSS 1.10% with the bumps as an area array (sign-off) | run 30 |
| Slice sign-off | SIGNOFF PASS | SIGNOFF OPEN: 25 checks pass (LVS, DRC, routing, slack, equivalence, gate-level runs, bench, coverage, mutants, power, IR among them); open: clocks and electrical, the transition of signoff/pending | runs 20, 24 and 25 |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 25 checks pass, routing, DRC, LVS, parasitics, IR, power, bench, coverage, mutants and crossings among them; slack, clocks, electrical and levels open under their pending rows | run 31 |

Closed: the function of both levels in RTL (bench, mutants, coverage), the
sustained rate in both directions, the cell count of both levels, the
slice's routed timing, LVS, DRC and IR, the top's global and detailed
routing, its LVS, parasitics, port buffers, port-register skew and static
IR drop, and the four crossing figures with the pins' skew (run 31).
Open: the slice's transition, clock trunk layers and
routed utilization; the top's setup (the distributor's stage payloads, and
paths that cross the clock tree's OCV on about 1.1 ns of insertion), hold
at the decoder ports' ready inputs, its transition (no design repair after
placement), clock-pin slew on one pin and clock trunk layers, the repair's
removal of hold buffers, the clock insertion (DR-24), and the port rates
of blocks shorter than N = 176 (DR-30).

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
| `make ci` | the test command that `.ci/run` calls: sign-off's lock, design, bench, coverage and mutants at both levels, the slice flow through global placement with its early sign-off and floorplan check, and the top's synthesis with its early sign-off |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run` at each level and the project's own checks (scan flush, four-state reset simulation, clock wiring per layer, SLVT share, utilization and channels, flat timing with end-of-life slack per clock) |
| `make model` | the reference model, reports in build/model |
| `python3 scripts/read_rates.py --out DIR --starts 64 --chunks 32` | the read rates of the RTL from the bench's measurement run `+test=rates`: single blocks over N = 4,104 to 8,192 with 64 starts each, saturated ports from random starts, one length back to back (run 29: 37.5 minutes on 4 processes) |
| `python3 scripts/read_rates.py --out DIR --parts 2 3 --saturated-lengths 128 136 144 152 160 176 --steady-lengths 128 136 144 152 160 176` | the rates of short blocks, one length back to back from S = 0 and from random starts (run 31: 4.8 minutes on 4 processes after the bench's build) |
| `make slice-final` | the slice to GDS, with the threshold swap on the routed layout ahead of the final report (flow/deint_slice/eco.tcl) and the layout picture |
| `make slice-abstract` | the slice's LEF and its Liberty view for each corner, each corner in a session of its own |
| `make top-global-route` | the top through global routing, to judge a floorplan before detailed routing |
| `make top-final` | the top to GDS on the slice's views, with the repair of the routed top ahead of the final report (flow/deint/eco.tcl) |
| `make top-eco` | the top's last stage: setup of the crossings between `clk` and `axil_clk` by threshold swaps on the finished layout, which keep every place and wire (flow/deint/eco_crossings.tcl); the top's final files, which sign-off reads, and its picture in build/deint_eco |
| `make power-sources` | writes the top's bump feed points for sign-off's IR analysis (signoff/deint.power.toml) |
| `make slice-placed-report`, `make top-placed-report` | placed timing, congestion and picture |

`build/` holds every result and is rebuilt from the committed files. A flow
stage is redone when the content of its inputs changes, not their dates
(scripts/stage_stamps.py).
