# Chenango-TR timing-jitter tracker

Chenango-TR is the feedforward timing-jitter tracker of a 100G coherent
receiver DSP, placed between the dispersion compensator and the polarization
equalizer, on the ASAP7 kit at 1.08 GHz. Each core cycle it takes 32 DP-QPSK
symbols per polarization at two samples per symbol (1,536 bits), measures the
Gardner timing error on X, Y and their half-sum, averages it over a sliding
window of up to 48 words, and returns the same samples 69 cycles later,
corrected by piecewise-parabolic Farrow interpolation. The mean error goes to
the clock loop, and an APB slave holds the window, gain and detector weights.

The top level `tracker` holds eight copies of the hardened partition
`tracker_part` (four 64x64 SRAMs each, 32 in all) and its own hub, sum chain
and hop registers. The specification is in [doc/plan.rst](doc/plan.rst) and
[doc/interface.rst](doc/interface.rst).

![placed top level](runs/tracker_place.png)

The placed top (eight partitions as hardened blocks, hub at the left end);
the placed partition is in [runs/tracker_part_place.png](runs/tracker_part_place.png).

**The design is not signed off.** Both levels are routed to GDS. The
partition's latest whole sign-off run passes every group but slack, IR drop and
electrical (two lost port buffers, since kept by the flow), and
the top's first whole run misses slack, parasitics, LVS wells and the
groups that could not read its netlist; flat timing across the
hierarchy still misses the read wrap and hold on the sample inputs. Every
open item is listed in [signoff/pending](signoff/pending).

The RTL is frozen at commit 78abdad (doc/plan.rst, section RTL freeze).

## Targets and results

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Throughput | 1,536 bits a cycle | 1,536 | bench `workload` (d567e9a) |
| Latency | constant, at most 72 cycles | 69 to 69 | bench, all runs (d567e9a) |
| Core clock at SS, partition | 925.9 ps | WNS +10.5 ps after placement | place-part-1 (ece4c2f) |
| Core clock at SS, top's own paths | 925.9 ps | WNS +26.0 ps after placement | place-top-3 (7291e1e) |
| Cells per partition | about 28,000 | 23,783 synthesized, 25,390 placed | synth-part-1, place-part-1 (ece4c2f) |
| Top's own cells | about 16,000 | 9,325 synthesized | place-top-3 (7291e1e) |
| SLVT share | at most 28% | 11.6% partition, 11.9% top | place-part-1, place-top-2 |
| Starting utilization | 53% | 52.8% partition | place-part-1 |
| Channels | at most 10 um | 4.32 um vertical, 9.72 um horizontal | place-top-3 (7291e1e) |
| Outline | 6:1 strip | 760.968 x 126.90 um (6.0:1) | signoff-top-1 (3bc2ad0) |
| Coverage | 90% lines and branches | 98.2% lines, 96.7% branches | mutants-1 (d567e9a) |
| Mutants | 85% and 70% caught | 100% and 90% | mutants-1 (d567e9a) |
| Core clock at SS, routed partition | 925.9 ps, every mode and corner | setup -18.4 ps (strip inputs), hold +1.1 ps | signoff-part-4 (4c91b4e) |
| Core clock at SS, routed top | 925.9 ps | setup -35.8 ps (input wrap), hold met | signoff-top-1 (3bc2ad0) |
| Flat timing across the hierarchy | no negative slack | read wrap -3.4 ps setup, sample inputs -25.2 ps hold | flat-1 (3db7b68) |
| Clock slew at registers, TT | at most 60 ps | 31.8 ps partition, 28.1 ps top | route-part-2, route-top-1 |
| Static IR drop, partition | 0.6% | VDD 0.44%, VSS 0.794% | signoff-part-4 (4c91b4e) |
| Static IR drop, top | 1.9% | not run | |
| Power | estimate 170 mW | 28.5 mW a partition (SRAMs about 8.6 mW of it) | signoff-part-4 (4c91b4e) |
| Sign-off | SIGNOFF PASS at both levels | not reached | |

The runs are recorded in [runs/](runs/) with [runs/runs.csv](runs/runs.csv) as
their table.

## Building and testing

The project needs the installed ASAP7 kit and flow platform (`$FLOW_HOME`),
Python 3, Verilator, OpenROAD (pictures only), the project's sign-off command
`signoff`, and the team's synthesis, place-and-route, simulation and
equivalence tools, whose versions and steps are listed in
[tools/README.rst](tools/README.rst).

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks on both
levels, the partition through global placement with its layout gates
(constraints that match nothing, unconstrained endpoints, illegal macros,
unconnected supplies), the equivalence of the placed partition with the RTL,
the floorplan and scan check, and the early sign-off of both levels.

Other targets:

| Target | Result |
|---|---|
| `make place-tracker_part` | partition synthesized, floorplanned, scan-inserted and placed, in build/tracker_part |
| `make abstract-tracker_part` | partition LEF and Liberty at SS, TT and FF |
| `make place-tracker` | top placed on the partition views, in build/tracker |
| `make gds-tracker_part gds-tracker` | both levels through clock tree, routing, fill and GDS |
| `make signoff` | every level from its sources to GDS, the sign-off command on the partition and then the top, and the project's own checks below |
| `make flat-timing` | both levels linked with their parasitics, each mode at SS and FF |
| `make scan-sim-tracker_part scan-sim-tracker` | scan shift simulation through every chain |
| `make reset-sim` | four-state reset simulation, no control output unknown after reset |
| `make slvt-tracker_part slvt-tracker clock-tracker_part clock-tracker` | SLVT share (at most 28%), clock skew and insertion delay |
| `make check-tracker_part check-tracker` | floorplan and scan targets of each level (utilization, keep-outs, channels, pin sides, chains, layers) |
| `make picture-tracker_part picture-tracker` | layout pictures and the channel congestion map |
| `python3 model/gen_cases.py` | regenerates the bench cases in tests/cases |
| `python3 model/detector_gain.py` | detector gain table over DGD and rotation |

Each stage reruns only when the content of its inputs changes.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog of both levels, one module per file |
| sim/ | simulation model of the SRAM macro, from its pins |
| tb/ | self-checking testbench of the top level |
| model/ | bit-exact reference model, case generator, detector gain table |
| tests/cases/ | bench stimulus and expected outputs, generated by model/gen_cases.py |
| constraints/ | SDC by level and mode |
| designs/, signoff/ | design descriptions and sign-off configurations, with the locked limits |
| flow/ | technology set-up, floorplan, power grid, scan, placement, checks |
| tools/ | everything that names the team's tools |
| doc/ | specification, interface, timing budgets, design review, integration notes |
| runs/ | run table, run records and layout pictures |
