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

The design is not signed off. The last whole sign-off run of the top (run
15) was on the layout of run 14's RTL, which global routing left with an
overflow of 19,257 at the middle of the north band and the detailed router,
held to two passes, with 57,637 faults; its figures below are those of that
layout.

The RTL has changed since. A slice now reads a block ahead of its grant, so
saturated ports carry no gap (design review DR-19), the stream input and
decoder port stages no longer take an input port into a load enable (DR-25),
and the distributor keeps one register a pair for the pair flags, which
synthesis had merged into one that drove all six slices (DR-28). Every bench
run passes at both levels, and the mutant and coverage bars are met.

The slice of the current RTL went through placement, the tree and global
routing with no overflow, with +1.2 ps of setup and +5.0 ps of hold at
global routing, and its detailed routing ended with no faults after five
passes (run 18). The top of the current
RTL was placed on that slice's placement views (run 19). The placer's timing
mode had pushed its own buffers out of the bands' regions to the ends of the
strip (-3.9 ns); placement now runs without it, with more stage chains and
one region for the distributor under the stream pins. After the placement
repair, one endpoint misses, by 113.2 ps: slice 5's write valid, against the
plan's bar of -47 ps. The tree stage on those views first stopped at the
slices' clock taps (FLW-0985), since the tap search left out the trunk's own
buffers; with them each slice found its tap. The rest of the top's tree
stage, its routing, GDS and sign-off of the current RTL are open, as are the
slice's GDS, routed views and sign-off.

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
| Slice cells at synthesis | about 22,000 | 46,186 (run 18); run 11's 46,548 were 42,760 without buffers (sign-off's size check passes) | runs 11 and 18 |
| Top cells at synthesis | at most 42,000, buffers and ties aside (28,000 planned) | 41,162 without buffers and ties | DR-25 row |
| Slice setup at SS, routed, end of life | met | -4.3 ps on 2 of 22,085 endpoints, the SRAM address of bank s0_b2 (sign-off; run 11's old RTL: +9.1 ps) | run 18 |
| Slice hold, routed | met | +5.0 ps at FF | run 11 |
| Slice clock-pin slew | 60 ps | 162 ps at SS on 83 leaf pins (open) | run 11 |
| Slice IR drop | 0.6% | 0.60% worst static drop in the flow's final stage (run 18); 0.30% at sign-off (run 11) | runs 11 and 18 |
| Slice power at TT | stated | 29.3 mW | run 11 |
| Top setup WNS at SS, placed, ideal clock | -47 ps or better | -115.2 ps on 3 endpoints, TNS -0.1 ns, slice 5's write port (open); the RTL of run 13 had +33.2 ps | run 19, step n |
| Top setup after the clock tree, SS | met | -256.3 ps on 156 endpoints, TNS -10.3 ns; input ports -38.3 and -59.1 ps (DR-25) | run 16 |
| Top hold after the clock tree and its repair | met | -48.4 ps at FF (stream pins into the input stage) | run 16 |
| Top setup, routed, SS, end of life | met | -1,309.8 ps, 1,847 of 26,189 endpoints, worst a scan link across the bands (sign-off) | run 15 |
| Top hold, routed | met | -117.9 ps at SS, -100.9 ps at FF, scan links and the stream's input stage (sign-off) | run 15 |
| Top detailed routing | no faults | 57,637 faults after two passes, most over slices 2 and 3; LVS finds 518 shorts | run 15 |
| Clock insertion, top, at SS | 0.8 ns (plan) | 1.17 ns mean at the registers (open, DR-24) | run 16 |
| Top clock skew between registers | balanced | mean arrivals of the 134 clock gates and ungated groups within 42.6 ps at SS | run 16 |
| axil_clk to clk at the register block | within 50 ps | 17.1 ps at SS after routing (flat timing) | run 15 |
| Slice port registers against the top's, routed | balanced | slice means 155.8 ps apart at SS (flat timing, open) | run 15 |
| Clock trunk on M5 and M6, slice | at least 95% of length | 87.7% (open) | run 11 |
| Clock trunk on M6 and M7, top | at least 95% of length | 92.5% (open) | run 15 |
| Slice utilization | 52% | 47.6% placed cells, 57.7% with macros and halos | run 11 |
| Channels between slices | at most 10 um | 8.63 to 8.67 um | run 15 |
| Die aspect ratio | 7:1 | 1,337.69 x 191.16 um (7.0), 255,712 um2, on the slice of the current RTL | run 19 |
| SLVT share | at most 35% | slice 17.0%, top 9.1% | runs 11 and 15 |
| Top IR drop | 1.4% | VDD 31.1%, VSS 9.0% (open) | run 15 |
| Slice sign-off | SIGNOFF PASS | current RTL: whole run started, 19 checks pass (LVS, equivalence, bench and coverage among them), setup misses by 4.3 ps on 2 endpoints, the rest had not ended (run 18); old RTL: SIGNOFF OPEN, 25 checks pass (runs 11 and 14) | runs 11, 14 and 18 |
| Top sign-off | SIGNOFF PASS | not finished: 14 checks pass; electrical, slack, clocks, constrained, IR and LVS fail; DRC, routing and levels not reached | run 15 |

Closed: the function of both levels in RTL (bench, mutants, coverage), the
sustained rate in both directions and the cell count of both levels. Open:
the slice's GDS, views and sign-off of the current RTL (run
11's clock-pin slew, trunk layers and spacing faults were of the old RTL);
the top's placed timing on the current RTL (-115.2 ps), its tree on the
routed slice's views, its routing, timing after routing, clock insertion
(DR-24) and IR drop; a finished whole sign-off run at both levels; the read
rates of DR-26.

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
