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

![routed top level](runs/tracker_final.png)

The routed top (eight partitions as hardened blocks, the hub at the left end,
the wrap chains in the channel along the lower edge); the routed partition is
in [runs/tracker_part_final.png](runs/tracker_part_final.png).

**Release 1.2 (tag release-1.2) is the latest release: release 1.1 with one
ECO, the read-only STATUS register at 0x10** ([doc/interface.rst](doc/interface.rst),
section Set status). Its figures are in the table below and in section
Release 1.2, and it is rebuilt from its tag.

**Main holds a layout of both levels with the detectors' steering in the
frame of the common line, which is not released** (section Layout of the
steering in the frame of the common line). Each partition takes every
detector's timing line (tone and error) in the frame of the line of X + Y,
which three vectors of the lines define wherever a detector has a line, and
a class bit picks the principal state that it follows, so the weights hold
under an offset that lasts and stay steady at the lock point at every DGD up
to T/2. The weights turn over where the weighted tone changes sign, midway
between two lock points, so an offset of up to nearly a quarter symbol on
either side is corrected towards the lock point
([doc/plan.rst](doc/plan.rst), section Timing tone and steering).
The figures of that layout, and the targets it misses, are in that section
and in [signoff/pending](signoff/pending).

The RTL was frozen at commit ba70585 (doc/plan.rst, section RTL freeze) and
has changed since in two places: the status register of release 1.2 is part
of the sources, and the detectors' steering weights replace the steering
signs (commits 6edc885 and 4eb8dbc), which now take the lines in the frame
of their common line (316f034) and turn over at the weighted tone (4ab517d). Release 1.2 is rebuilt from its tag
(section Release 1.2).

## Targets and results

Figures of the clean run come from `make signoff` on a clean checkout of
commit be37ab0 (release 1.2) with an empty build folder (runs record Clean
sign-off). The partition's layout is the one of every clean run since
commit c1a129e, and the top is that of release 1.1 (34ae8f5) with the
status register ECO; rows that only release 1.1's run measured name
34ae8f5. These are release 1.2's figures; those of main's layout are in section
Layout of the steering in the frame of the common line.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Throughput | 1,536 bits a cycle | 1,536 | bench `workload` (ba70585) |
| Latency | constant, at most 72 cycles | 69 to 69 | bench, all twelve runs (ba70585) |
| Core clock at SS, partition | 925.9 ps, every mode and corner | setup +27.8 ps, hold +8.1 ps, SIGNOFF PASS | clean run (be37ab0) |
| Core clock at SS, top | 925.9 ps, every mode and corner | changed top: setup +7.6 ps, hold +18.9 ps, SIGNOFF PASS | clean run (be37ab0) |
| Status register ECO | frozen placement, clock tree, pins, pin order and outline; goals from the change list | 26 cells added (goal 26), none removed, resized or moved, 87 nets rerouted (goal at most 95); equivalence with the patched RTL proved | clean run (be37ab0) |
| Flat timing across the hierarchy | no negative slack | setup +2.1 ps (SS, gain broadcast; read wrap +6.8 ps), hold +8.3 ps (FF); sample inputs hold +17.4 ps at FF | clean run (be37ab0) |
| Cells per partition | about 28,000 | 25,757 synthesized | clean run (34ae8f5) |
| Top's own cells | about 16,000 | 9,485 synthesized | clean run (34ae8f5) |
| SLVT share | at most 28% | 18.7% partition, 21.5% top and 18.9% both levels on the placed DEFs; the changed top's finished DEF 9.0% own cells, 17.9% both levels | clean runs (34ae8f5, be37ab0) |
| Starting utilization | 53% | 52.7% partition | outline (ba70585) |
| Die area (goal) | at most 10,430 um2 partition, 101,230 um2 top | 10,428 um2, 101,225 um2 | clean run (34ae8f5) |
| Channels | at most 10 um | 4.32 um vertical, 9.72 um horizontal | floorplan check, clean run (34ae8f5) |
| Outline | 6:1 strip | 777.816 x 130.14 um (5.98:1) | outline (ba70585) |
| Coverage | 90% lines and branches | partition 100% and 100%, changed top 99.5% and 99.3% | clean run (be37ab0) |
| Mutants | 85% and 70% caught | partition 100% and 85%, changed top 100% and 95% | clean run (be37ab0) |
| Static IR drop, partition | 0.6% | VDD 0.398%, VSS 0.420% | clean run (34ae8f5) |
| Static IR drop, top | 1.9% | VDD 1.388%, VSS 1.622% | clean run (be37ab0) |
| Power | estimate 170 mW | 249.1 mW, 29.57 mW a partition | clean run (be37ab0) |
| Clock insertion | one insertion delay for every core register | core register groups within 41.7 ps at SS and 36.4 ps at FF; partitions 4 to 7 about 10 ps before 0 to 3; taps balanced on estimates (listed) | trunk report, clean run (34ae8f5) |
| Layer RC for estimates | within 5% of OpenRCX on each signal layer | every signal layer within 5% by two standard errors: partition within 1.1%, top within 3.7% on a layout its table was not fitted to; clock nets priced at M5 before routing read 48% and 70% low in resistance (listed) | clean run (34ae8f5) |
| Stage margins | at least the 95th-percentile slack shift | every margin of both levels covers its shift | clean runs (1e7608e, 34ae8f5) |
| Routed ECO targets | setup +5 ps, hold +4 ps partition and +2 ps top, no limit violator | met: partition with no change (setup +32.43 ps), top after one round of one vt swap (setup -0.13 to +7.58 ps, OpenRCX) | ECO stage, clean run (34ae8f5) |
| Hand-off views | timing views within 5 ps of flat timing, LEF equal to GDS | every arc within 0.37 ps (partition) and 3.02 ps (changed top) at SS, TT and FF; LEF equal to GDS at both levels | hand-off run 7 (changed top of 17ed46a, byte-equal to be37ab0's) |
| Sign-off | SIGNOFF PASS at every level that ships, and the own scripts pass | SIGNOFF PASS for the partition and the changed top, and every own script passes (`make signoff` exit 0); `--release` passes for the changed top with every fault caught (7 of 7) | clean run (be37ab0), release runs (34ae8f5, 1604cc9) |

## Layout of the steering in the frame of the common line

The figures of the bench cases below are those of the case generator's
runs (runs record Detector steering, reset values), and the model rows are
the model's outputs that they name. Every layout figure comes from one clean
run, build L: `make signoff` on a clean checkout of commit 4ab517d with an
empty build folder, which built both layouts, then, after the testbench
change of commit 56b69ca (no input of a layout stage), `make signoff
SIGNOFF_FLAGS=--record` in the same build folder on a checkout of 56b69ca,
which kept every layout stage and ran both sign-offs and every own check
again (exit 2, on the layer RC and clock RC checks), `make handoff
handoff-check` and `make spare-lists` on the same layouts (hand-off run 13),
and, after the new case `class_return` (commit 489eda7), `make signoff` once
more in the same folder (both levels SIGNOFF PASS with the record check,
exit 2 on the same two own checks).
Main's flow, tables and margins are those of 4ab517d, so main builds these
layouts. No one-off ECO or metal change is used by them; the status register
ECO of release 1.2 runs at its tag. The design, the runs that led to it and
the builds that were not taken are in runs records Detector steering, Clean
sign-off, Flat timing, Trunk balance, Stage margins and Layer RC tables.

| Item | Target | Result |
|---|---|---|
| Held offsets at DGD 0, states on X and Y, reset values | an offset of up to nearly a quarter symbol corrected towards the lock point | bench case `dgd_zero_held`: +0.30 and -0.30 sample meet -21.12/64 and +20.89/64 (at most half of the offset may remain), output error power 0.084 and 0.074 of the input's; the steering of 316f034 gave +21.08/64 and 4.78 at +0.30 sample |
| Class at rotation 0 after a long run at DGD 0 | every partition follows the state that leads; deviation at T/4 within 4/64 | bench case `dgd_zero_quarter`: no change of class in 20,000 words at DGD 0, deviation 1.20/64 at T/4; the steering of 316f034 moved partition 1 to class 0 and gave 6.38/64 |
| Class at T/4 through rotations of 135, 45 and 0 degrees | class 1 holds at 135, class 0 taken at 45, class 1 back at 0 | bench case `class_return`: classes 11111111, 00000000 and 11111111 at the ends of the three rotations, deviation 1.99/64 over the last 4,000 words (bound 4/64) |
| Turn-over, each class held | midway between two lock points at every DGD and rotation | model/turn_over.txt: the error corrects towards the lock point up to 0.24 symbol from every lock point, DGD in steps of T/32, rotation in steps of 5 degrees, phase 0 and 90, except at T/2 and phase 90 near 45 and 135 degrees (0.13 and 0.22 symbol), where the lines carry no tone |
| Held offsets about the lock point, DGD 0 to T/2 | corrected towards the lock point | model/held_runs.txt: 0.49 to 1.30 of offsets of 0.2 to 0.45 sample either side at twelve of thirteen points; at T/4 and 20 degrees, where partitions change class during the holds, the late side moves the wrong way (listed under Known limits) |
| Held lock point at DGD 5T/16, states on X and Y, reset values | the offset moves only by the steps of the weights; jitter reduced as the steered gain says | bench case `dgd_five_sixteenths`: deviation 1.16/64 (bound 4/64), jitter of 3,000 words leaves 0.205 (limit 0.5) |
| Held offsets at DGD T/4, states on X and Y, reset values | `loop_err` falls with lateness by at least 0.25 of nominal at some phase | bench case `dgd_quarter_held`: largest fall 17.51/64 between holds (bound 3.6/64), jitter of 10,000 words leaves 0.245 (limit 0.5) |
| Case `dgd_quarter` | within its bounds | deviation 0.57/64 (bound 4/64), residual 0.261 (limit 0.5) |
| Gain at the lock point, DGD in steps of T/32 | nominal sign for every linear rotation up to DGD T/2, table's ranges | steered 0.74 to 1.26, followed 0.70 to 1.25 of nominal at phase 0 (model/detector_gain.txt); at phase 90 and 45 degrees below 0.25 from 7T/16, a limit of the detector set |
| Start utilization, partition | 53% starting | **missed**: 58.5% in the frozen core of 86.832 x 115.02 um (4,210.0 um2 of cells, 328.4 um2 of scan flops, 8% for repair, four SRAMs); the core holds the die area goal and cannot grow |
| Cells per partition, outline | die area goal 10,430 um2 | 29,463 synthesized (sign-off count); 10,428 um2 |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 29 checks with the record check: setup +21.4 ps, hold +16.1 ps, 31.23 mW |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks with the record check: setup +7.4 ps, hold +11.7 ps, 262.21 mW, DRC and LVS clean |
| Flat timing | no negative slack | func SS setup +9.5 ps (read wrap; weights +64.2 ps), hold +17.1 ps; func FF hold +5.8 ps (sample inputs); shift passes (SS setup +265.8 ps, FF hold +7.3 ps); on OpenRCX's extraction (`make flat-timing-rcx`) SS setup +8.6 ps and FF hold +1.7 ps |
| Hand-off views | timing views within 5 ps of flat timing, LEF equal to GDS; minimum period of `clk` at most 925.9 ps | every arc within 0.61 ps (partition) and 3.81 ps (top) at SS, TT and FF; LEF equal to GDS at both levels; the minimum period was **not written**: `make integration-figures` refused the trunk report's SS extraction, which differs from the hand-off SPEF in one segment of one net (runs record Hand-off views, run 13) |
| Hold buffers at the top | at most 1,943 | 542 (trunk report): 351 on the top's scan shift paths, 100 on the sample outputs, 78 on the top's register data; the routed ECO, at a hold target of 15 ps, put in 350 and met it (+15.01 ps by its own timing) |
| Trunk balance | core groups within 15 ps | **missed**: 18.8 ps at SS and 22.9 ps at FF in the trunk stage; 25.9 and 17.1 ps in the trunk report on the finished top |
| Layer RC | within 5% of OpenRCX on each signal layer | **missed** on one layer: the top's M7 reads -3.2% in capacitance with a standard error of 1.5% on 96 nets, too loose to judge within 5% at two standard errors; every other signal layer of both levels within 2.8%, resistance within 0.1% |
| Clock RC | within 5% of OpenRCX | **missed** on the top's trunk: capacitance -5.2% (standard error 2.8%); partition +0.3% R, -1.0% C; top leaves -1.4% R, +1.4% C |
| Stage margins | each covers its 95th-percentile shift | every margin of both levels covers its shift: the top's placement setup shift is 92.2 ps against the 127 ps kept; closest the partition's placement hold, 33.7 ps against 37 (used by no step) |
| Scan shift, reset, floorplan, SLVT, spares, clock reports | pass | pass, with the start utilization reported as the listed miss |

The open items, with their figures, are in [signoff/pending](signoff/pending):
the start utilization, the trunk balance, the top's M7 layer RC, the top
trunk's clock RC and the spare reach of the vertical channels. Two refits of
the top's tables were built from empty folders and not taken (runs record
Layer RC tables): build M, which met every layer RC but missed flat timing
by 21.0 ps at SS, and build N, fitted over L and M, which met every layer
and clock estimate and every stage margin but missed flat timing by 0.3 ps
at SS on the weights. The routed pictures are
[runs/tracker_final_steering.png](runs/tracker_final_steering.png) and
[runs/tracker_part_final_steering.png](runs/tracker_part_final_steering.png).

## Release 1.2

Release 1.2 is commit 1604cc9: release 1.1 with the status register ECO.
The clean `make signoff` ran on commit be37ab0, from which 1604cc9 differs
only in the files that one fault entry of the release run copies (runs
record Faults, section Release 1.2).
The released RTL, constraints, bench, cases and scripts are those of release
1.1, so `make` rebuilds release 1.1's layouts (their DEFs byte for byte in
the clean run); the ECO is
the patches in `eco/`, the change list of `flow/status_changes.py` and the
stage `flow/status_apply.tcl` on release 1.1's final database, and the
changed top is signed off by `signoff/tracker_status.toml`. The commits
after it change documents and run records only.

To rebuild release 1.2, check out its tag into a clean folder and run
`make signoff` there (`git clone <repository> r12 && cd r12 && git checkout
release-1.2 && make signoff`): `make` builds release 1.1's layouts, applies
the patches of `eco/` to a copy under `build/status/source`, makes the
change list, applies it to release 1.1's final database and signs off the
partition and the changed top (`build/tracker_status`). On main the patches,
the ECO's stages and `signoff/tracker_status.toml` are gone, since the
sources hold the change (doc/plan.rst, section RTL freeze).

Closed in this release: the STATUS register, specified (Tracker interface,
section Set status, with the lag after a core reset, Design review ECO-3),
modelled and tested (five new bench cases, 12 bench entries in the
simulators, mutants of the patched `hub_apb` caught); the ECO on the
released layout with its frozen check and size goals met; sign-off and every
own check of the changed top in the clean run; `signoff run --release` for
the changed top (7 of 7 faults caught, runs record Faults, section Release
1.2); the hand-off views of the changed top (hand-off run 7), and the
integration notes with STATUS and the APB port timing that moved (setup of the APB inputs up
to 145 ps later at SS, within the 4.5 ns budget).

Open, as in release 1.1, in [signoff/pending](signoff/pending): the clock
trunk's balance on estimates, and the clock nets' estimate before routing.
The ECO leaves 18 released cells of the old next-state logic in place,
driving nothing, because the frozen placement allows no released cell to
go; and the frozen table lists no exception for fill, which the sign-off
placement comparison leaves out (runs record Status register ECO).

## Release 1.1

Release 1.1 is commit 34ae8f5. Against release 1.0 it raises the top's
placement hold margin to its measured shift (commit 1e7608e), routes the
top's long channel nets at twice the spacing with a layer table fitted to
such a layout, and opens M4 and M5 to the wrap nets on u_part7's right
edge, where a reroute of the released top had left shorts (runs record
Layer RC tables, run 7). The commits after it change documents, run
records and pending rows only.

Closed in this release: both flow bring-up results on the layouts of the
clean run (layer RC tables of both levels within 5% on every signal layer,
every stage margin at least its shift), so `make signoff` passes with every
own check; the hand-off views rebuilt from these layouts (hand-off run 6).
`signoff run --release` passes at both levels in the clean build of this commit, with every fault caught (partition 7, top 8; runs record Faults, section Release 1.1).

Open, each in [signoff/pending](signoff/pending) with its figure:

- one insertion delay: the taps of the clock trunk are balanced on
  estimates, and the routed trunk puts partitions 4 to 7 about 10 ps before
  0 to 3 (core register groups within 41.7 ps at SS)
- the clock nets' estimate before routing (resistance 48% low at the top),
  which the clock tree stage's margins carry

## Release 1.0

Release 1.0 is commit ce1e445. `make signoff` ran on a clean checkout of it
with an empty build folder in 116 minutes (runs record Clean sign-off): both
levels gave SIGNOFF PASS with the figures of the table above, on databases
byte-equal to those of the run of d5afc89. The commits after it change
documents, run records and pending rows only.

Closed in this release:

- sign-off of both levels, and `signoff run --release` at the partition (7
  faults caught); at the top it passes on the working build's older
  extraction (8 faults caught) and, in the clean build of this commit, fails
  on one fault entry whose undamaged command is the top's layer RC check
  (listed below)
- flat timing in both modes at SS and FF, scan shift through all 18 chains,
  four-state reset, SLVT share, clock skew and insertion, floorplan and scan
  checks
- hand-off views of both levels (`make handoff`), within 5 ps of flat timing
  at every corner and equal to their GDS (`make handoff-check`), and the
  integration notes in [doc/integration.rst](doc/integration.rst)

Open, each in [signoff/pending](signoff/pending) with its figure:

- one insertion delay: partitions 4 to 7 are clocked about 20 ps after 0 to 3,
  which the read wrap's +5.3 ps of setup relies on
- the top's layer RC table (M2 capacitance 5.7% low) and its placement hold
  margin (6 ps under its shift, used by no step), so `make signoff` ends with
  exit status 2 on those two own checks, and the top's release run fails on
  the fault entry that runs the layer RC check; the margin was raised after
  the release (commit 1e7608e, whose clean run passes the stage margin check
  on the same layouts)
- the clock nets' estimate before routing (resistance 48% low at the top),
  which the clock tree stage's margins carry

## Building and testing

The project needs the installed ASAP7 kit and flow platform (`$FLOW_HOME`),
Python 3, Verilator, OpenROAD (pictures, OpenRCX as the reference of the layer
RC tables, and the timing of the routed ECO), the project's sign-off command
`signoff`, and the team's synthesis, place-and-route, simulation and
equivalence tools, whose versions and steps are listed in
[tools/README.rst](tools/README.rst).

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks
on both levels (the top's bench with the STATUS cases), the partition through global placement with its layout gates
(constraints that match nothing, unconstrained endpoints, illegal macros,
unconnected supplies), the equivalence of the placed partition with the RTL,
the floorplan and scan check, and the early sign-off of both levels.

Other targets:

| Target | Result |
|---|---|
| `make place-tracker_part` | partition synthesized, floorplanned, scan-inserted and placed, in build/tracker_part |
| `make abstract-tracker_part` | partition LEF and Liberty at SS, TT and FF |
| `make place-tracker` | top placed on the partition views, in build/tracker |
| `make trunk-tracker-balance` | the routed top's clock taps resized or given delay stages on extracted wires, until the core register groups lie within 15 ps at SS and FF or three passes are made; a pass whose route leaves markers reroutes the nets they name, at most twice, and is dropped if markers stay; in build/tracker/6_trunk.odb, with a table a pass in build/tracker/reports/trunk_balance |
| `make hold-tracker` | the top's hold repair on extracted wires after the trunk stage, in build/tracker/6_hold.odb |
| `make eco-tracker_part eco-tracker` | ECO rounds on each routed level against the targets of flow/eco_settings.json, record in build/<level>/reports/eco/rounds.json |
| `make gds-tracker_part gds-tracker` | both levels through clock tree, routing, ECO, fill and GDS |
| `make signoff` | every level from its sources to GDS, the sign-off command on the partition while the top is built and on the top while the project's own checks below run (`SIGNOFF_JOBS`, 8 by default; `SIGNOFF_FLAGS=--record` records the figures; a release run, `--release`, compares with the record and is made on its own) |
| `make trunk-tracker` | the top's clock trunk at SS and FF: stage delays, branch arrivals, common points, the derates' share of the worst paths and the hold buffers by the pin they serve |
| `make flat-timing` | both levels linked with their parasitics, each mode at SS and FF |
| `make flat-timing-rcx` | the same on the OpenRCX extraction of `make layer-rc-extract`, which sign-off and the routed ECO read, in place of the router's extraction in each level's `final.spef` |
| `make scan-sim-tracker_part scan-sim-tracker` | scan shift simulation through every chain of each level's netlist from its finish stage (build/tracker_part/final.v, and build/tracker/final.v with the partition's netlist in all eight places). The result line names the netlists simulated. |
| `make reset-sim` | four-state reset simulation, no control output unknown after reset |
| `make slvt-tracker_part slvt-tracker clock-tracker_part clock-tracker` | SLVT share (at most 28%), clock skew and insertion delay |
| `make spares-tracker_part spares-tracker` | spare cell groups of each level: count and mix, share of the logic cells, distance from each logic cell to its nearest group (at most 20 um), outputs open and inputs tied |
| `make check-tracker_part check-tracker` | floorplan and scan targets of each level (utilization, keep-outs, channels, pin sides, chains, layers) |
| `make picture-tracker_part picture-tracker` | layout pictures and the channel congestion map |
| `make layer-rc stage-margins` | layer RC tables checked against OpenRCX, and the stage margins, on the routed levels |
| `make layer-rc-clock` | the clock nets' per-length estimates before global routing against OpenRCX, the top's trunk and leaves apart |
| `make layer-rc-clock-table` | fits each level's per-length clock RC with vias (lines `set_wire_rc -clock` and `clock_trunk_wire_rc` of the layer tables), then checks it |
| `make spare-lists` | every spare cell of both finished layouts with its master, place and group, in doc/spare_cells_*.txt |
| `make decap-cap` | capacitance of each decap cell from ngspice on the kit's cell netlists, in flow/decap_cap.txt |
| `make refit-tables` | on the final layouts, the layer tables of both levels, then the clock values, then the stage margins timed with the new tables; extraction and shifts kept in build/fits/FIT_NAME |
| `make stage-margins-table` | the stage margins measured on the routed levels and written to flow/stage_margin_values.tcl, each 95th percentile with the headroom of `MARGIN_HEADROOM` (15 ps setup, 11 ps hold), then checked |
| `make layer-rc-regions` | the top's extracted capacitance per micron by layer group and region (channel, hub, rest), and how closely the long channel nets are packed |
| `make layer-rc-packing` | each level's extracted capacitance per micron by layer group, and the share of each group's wire with another wire on a next track, with the loosely and closely packed nets apart |
| `make handoff` | hand-off views of the partition and the top in build/handoff: GDS, LEF, Liberty at SS, TT and FF, netlists with and without physical cells, SPEF, SDC of both modes, scan chain description and manifest ([doc/integration.rst](doc/integration.rst)) |
| `make handoff-check` | each level's timing views against flat timing at every corner, and its LEF against its GDS |
| `make integration-figures` | figures of the integration notes from the hand-off files and the trunk report: register arrivals, minimum period, trunk balance, port timing, pins and chains, in build/handoff_check/integration_figures.txt |
| `python3 model/gen_cases.py` | regenerates the bench cases in tests/cases |
| `python3 model/detector_gain.py` | detector gain table over DGD and rotation |
| `python3 model/slow_jitter.py` | closed model runs with the reset values: residual of slow sinusoidal jitter at chosen DGD, rotation and period, in model/slow_jitter.txt |
| `python3 model/held_runs.py` | closed model runs with the reset values: offsets held about the lock point, and the lock point held without jitter, in model/held_runs.txt (5.4 minutes on 8 processes in this session, beside other runs) |
| `python3 model/turn_over.py` | with each class held, the nearest offset from every lock point at which the error stops correcting towards it, in model/turn_over.txt (11.2 minutes on 5 processes in this session, beside other runs) |
| `python3 model/class_runs.py` | closed model runs with the reset values: the partitions' classes in long runs, in model/class_runs.txt |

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
