include = "signoff/tracker.limits.toml"
design = "designs/tracker.json"
patience = 4

[vars]
top_build = "build/tracker"
part_views = "build/tracker_part"

[files]
synth = "$top_build/synth.v"
def = "$top_build/final.def"
gds = "$top_build/final.gds"

[[macro]]
name = "tracker_part"
lef = "$part_views/tracker_part.lef"
gds = "$part_views/final.gds"
lib = { slow = "$part_views/tracker_part_slow.lib", typical = "$part_views/tracker_part_typical.lib", fast = "$part_views/tracker_part_fast.lib" }

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
# run-time copy with the placeholder clock energies of rclk and wclk at zero,
# since the 2.0 mW counted for each SRAM already stands for its whole power
lib = "build/tech/fakeregfile_64x64.lib"
model = ["sim/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/tracker.func.sdc"]
vars = { SCAN_EN = "0" }

[[mode]]
name = "shift"
sdc = ["constraints/tracker.shift.sdc"]

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "asynchronous reset inputs, each into a two-stage synchronizer of its own domain in the hub"

[[crossing]]
scheme = "synchroniser"
from = ["u_hub.u_apb.set_request*", "u_hub.u_core_set.set_acknowledge*", "u_hub.u_core_set.set_wanted*"]
reason = "four-phase handshake of the register set and the core's set-wanted level, each into a two-stage synchronizer of the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_hub.u_apb.held_*"]
reason = "held register set, stable while the request is high and taken by the core only at the rise of its synchronized request"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Bumps on a 50 um grid for each rail, the rails staggered by 25 um in both
# directions, over the die of 777.8 x 130.1 um. Each bump is a pad of 16 um,
# which feeds the M9 strap of its rail under it (VDD straps at x = 5 + 10k um,
# VSS at x = 10k um) at five points 3 um apart. One point a bump put the whole
# current of a bump into a single node of the strap.
[power]
sources.VDD = [
    ["M9", 25, 16], ["M9", 25, 19], ["M9", 25, 22], ["M9", 25, 25], ["M9", 25, 28], ["M9", 75, 16], ["M9", 75, 19], ["M9", 75, 22],
    ["M9", 75, 25], ["M9", 75, 28], ["M9", 125, 16], ["M9", 125, 19], ["M9", 125, 22], ["M9", 125, 25], ["M9", 125, 28], ["M9", 175, 16],
    ["M9", 175, 19], ["M9", 175, 22], ["M9", 175, 25], ["M9", 175, 28], ["M9", 225, 16], ["M9", 225, 19], ["M9", 225, 22], ["M9", 225, 25],
    ["M9", 225, 28], ["M9", 275, 16], ["M9", 275, 19], ["M9", 275, 22], ["M9", 275, 25], ["M9", 275, 28], ["M9", 325, 16], ["M9", 325, 19],
    ["M9", 325, 22], ["M9", 325, 25], ["M9", 325, 28], ["M9", 375, 16], ["M9", 375, 19], ["M9", 375, 22], ["M9", 375, 25], ["M9", 375, 28],
    ["M9", 425, 16], ["M9", 425, 19], ["M9", 425, 22], ["M9", 425, 25], ["M9", 425, 28], ["M9", 475, 16], ["M9", 475, 19], ["M9", 475, 22],
    ["M9", 475, 25], ["M9", 475, 28], ["M9", 525, 16], ["M9", 525, 19], ["M9", 525, 22], ["M9", 525, 25], ["M9", 525, 28], ["M9", 575, 16],
    ["M9", 575, 19], ["M9", 575, 22], ["M9", 575, 25], ["M9", 575, 28], ["M9", 625, 16], ["M9", 625, 19], ["M9", 625, 22], ["M9", 625, 25],
    ["M9", 625, 28], ["M9", 675, 16], ["M9", 675, 19], ["M9", 675, 22], ["M9", 675, 25], ["M9", 675, 28], ["M9", 725, 16], ["M9", 725, 19],
    ["M9", 725, 22], ["M9", 725, 25], ["M9", 725, 28], ["M9", 775, 16], ["M9", 775, 19], ["M9", 775, 22], ["M9", 775, 25], ["M9", 775, 28],
    ["M9", 25, 66], ["M9", 25, 69], ["M9", 25, 72], ["M9", 25, 75], ["M9", 25, 78], ["M9", 75, 66], ["M9", 75, 69], ["M9", 75, 72],
    ["M9", 75, 75], ["M9", 75, 78], ["M9", 125, 66], ["M9", 125, 69], ["M9", 125, 72], ["M9", 125, 75], ["M9", 125, 78], ["M9", 175, 66],
    ["M9", 175, 69], ["M9", 175, 72], ["M9", 175, 75], ["M9", 175, 78], ["M9", 225, 66], ["M9", 225, 69], ["M9", 225, 72], ["M9", 225, 75],
    ["M9", 225, 78], ["M9", 275, 66], ["M9", 275, 69], ["M9", 275, 72], ["M9", 275, 75], ["M9", 275, 78], ["M9", 325, 66], ["M9", 325, 69],
    ["M9", 325, 72], ["M9", 325, 75], ["M9", 325, 78], ["M9", 375, 66], ["M9", 375, 69], ["M9", 375, 72], ["M9", 375, 75], ["M9", 375, 78],
    ["M9", 425, 66], ["M9", 425, 69], ["M9", 425, 72], ["M9", 425, 75], ["M9", 425, 78], ["M9", 475, 66], ["M9", 475, 69], ["M9", 475, 72],
    ["M9", 475, 75], ["M9", 475, 78], ["M9", 525, 66], ["M9", 525, 69], ["M9", 525, 72], ["M9", 525, 75], ["M9", 525, 78], ["M9", 575, 66],
    ["M9", 575, 69], ["M9", 575, 72], ["M9", 575, 75], ["M9", 575, 78], ["M9", 625, 66], ["M9", 625, 69], ["M9", 625, 72], ["M9", 625, 75],
    ["M9", 625, 78], ["M9", 675, 66], ["M9", 675, 69], ["M9", 675, 72], ["M9", 675, 75], ["M9", 675, 78], ["M9", 725, 66], ["M9", 725, 69],
    ["M9", 725, 72], ["M9", 725, 75], ["M9", 725, 78], ["M9", 775, 66], ["M9", 775, 69], ["M9", 775, 72], ["M9", 775, 75], ["M9", 775, 78],
    ["M9", 25, 116], ["M9", 25, 119], ["M9", 25, 122], ["M9", 25, 125], ["M9", 25, 128], ["M9", 75, 116], ["M9", 75, 119], ["M9", 75, 122],
    ["M9", 75, 125], ["M9", 75, 128], ["M9", 125, 116], ["M9", 125, 119], ["M9", 125, 122], ["M9", 125, 125], ["M9", 125, 128], ["M9", 175, 116],
    ["M9", 175, 119], ["M9", 175, 122], ["M9", 175, 125], ["M9", 175, 128], ["M9", 225, 116], ["M9", 225, 119], ["M9", 225, 122], ["M9", 225, 125],
    ["M9", 225, 128], ["M9", 275, 116], ["M9", 275, 119], ["M9", 275, 122], ["M9", 275, 125], ["M9", 275, 128], ["M9", 325, 116], ["M9", 325, 119],
    ["M9", 325, 122], ["M9", 325, 125], ["M9", 325, 128], ["M9", 375, 116], ["M9", 375, 119], ["M9", 375, 122], ["M9", 375, 125], ["M9", 375, 128],
    ["M9", 425, 116], ["M9", 425, 119], ["M9", 425, 122], ["M9", 425, 125], ["M9", 425, 128], ["M9", 475, 116], ["M9", 475, 119], ["M9", 475, 122],
    ["M9", 475, 125], ["M9", 475, 128], ["M9", 525, 116], ["M9", 525, 119], ["M9", 525, 122], ["M9", 525, 125], ["M9", 525, 128], ["M9", 575, 116],
    ["M9", 575, 119], ["M9", 575, 122], ["M9", 575, 125], ["M9", 575, 128], ["M9", 625, 116], ["M9", 625, 119], ["M9", 625, 122], ["M9", 625, 125],
    ["M9", 625, 128], ["M9", 675, 116], ["M9", 675, 119], ["M9", 675, 122], ["M9", 675, 125], ["M9", 675, 128], ["M9", 725, 116], ["M9", 725, 119],
    ["M9", 725, 122], ["M9", 725, 125], ["M9", 725, 128], ["M9", 775, 116], ["M9", 775, 119], ["M9", 775, 122], ["M9", 775, 125], ["M9", 775, 128],
]
sources.VSS = [
    ["M9", 50, 41], ["M9", 50, 44], ["M9", 50, 47], ["M9", 50, 50], ["M9", 50, 53], ["M9", 100, 41], ["M9", 100, 44], ["M9", 100, 47],
    ["M9", 100, 50], ["M9", 100, 53], ["M9", 150, 41], ["M9", 150, 44], ["M9", 150, 47], ["M9", 150, 50], ["M9", 150, 53], ["M9", 200, 41],
    ["M9", 200, 44], ["M9", 200, 47], ["M9", 200, 50], ["M9", 200, 53], ["M9", 250, 41], ["M9", 250, 44], ["M9", 250, 47], ["M9", 250, 50],
    ["M9", 250, 53], ["M9", 300, 41], ["M9", 300, 44], ["M9", 300, 47], ["M9", 300, 50], ["M9", 300, 53], ["M9", 350, 41], ["M9", 350, 44],
    ["M9", 350, 47], ["M9", 350, 50], ["M9", 350, 53], ["M9", 400, 41], ["M9", 400, 44], ["M9", 400, 47], ["M9", 400, 50], ["M9", 400, 53],
    ["M9", 450, 41], ["M9", 450, 44], ["M9", 450, 47], ["M9", 450, 50], ["M9", 450, 53], ["M9", 500, 41], ["M9", 500, 44], ["M9", 500, 47],
    ["M9", 500, 50], ["M9", 500, 53], ["M9", 550, 41], ["M9", 550, 44], ["M9", 550, 47], ["M9", 550, 50], ["M9", 550, 53], ["M9", 600, 41],
    ["M9", 600, 44], ["M9", 600, 47], ["M9", 600, 50], ["M9", 600, 53], ["M9", 650, 41], ["M9", 650, 44], ["M9", 650, 47], ["M9", 650, 50],
    ["M9", 650, 53], ["M9", 700, 41], ["M9", 700, 44], ["M9", 700, 47], ["M9", 700, 50], ["M9", 700, 53], ["M9", 750, 41], ["M9", 750, 44],
    ["M9", 750, 47], ["M9", 750, 50], ["M9", 750, 53], ["M9", 50, 91], ["M9", 50, 94], ["M9", 50, 97], ["M9", 50, 100], ["M9", 50, 103],
    ["M9", 100, 91], ["M9", 100, 94], ["M9", 100, 97], ["M9", 100, 100], ["M9", 100, 103], ["M9", 150, 91], ["M9", 150, 94], ["M9", 150, 97],
    ["M9", 150, 100], ["M9", 150, 103], ["M9", 200, 91], ["M9", 200, 94], ["M9", 200, 97], ["M9", 200, 100], ["M9", 200, 103], ["M9", 250, 91],
    ["M9", 250, 94], ["M9", 250, 97], ["M9", 250, 100], ["M9", 250, 103], ["M9", 300, 91], ["M9", 300, 94], ["M9", 300, 97], ["M9", 300, 100],
    ["M9", 300, 103], ["M9", 350, 91], ["M9", 350, 94], ["M9", 350, 97], ["M9", 350, 100], ["M9", 350, 103], ["M9", 400, 91], ["M9", 400, 94],
    ["M9", 400, 97], ["M9", 400, 100], ["M9", 400, 103], ["M9", 450, 91], ["M9", 450, 94], ["M9", 450, 97], ["M9", 450, 100], ["M9", 450, 103],
    ["M9", 500, 91], ["M9", 500, 94], ["M9", 500, 97], ["M9", 500, 100], ["M9", 500, 103], ["M9", 550, 91], ["M9", 550, 94], ["M9", 550, 97],
    ["M9", 550, 100], ["M9", 550, 103], ["M9", 600, 91], ["M9", 600, 94], ["M9", 600, 97], ["M9", 600, 100], ["M9", 600, 103], ["M9", 650, 91],
    ["M9", 650, 94], ["M9", 650, 97], ["M9", 650, 100], ["M9", 650, 103], ["M9", 700, 91], ["M9", 700, 94], ["M9", 700, 97], ["M9", 700, 100],
    ["M9", 700, 103], ["M9", 750, 91], ["M9", 750, 94], ["M9", 750, 97], ["M9", 750, 100], ["M9", 750, 103],
]

# own scripts' faults
[[fault]]
name = "broken_chain"
build = "python3 tests/faults/broken_chain.py"
command = "make -o place-tracker check-tracker"
says = "ends at scan_out[17]: False"
needs = ["build/tracker/place.def"]
release = true

[[fault]]
name = "spare_live_top"
build = "python3 tests/faults/spare_live.py build/tracker/place.def"
command = "make -o place-tracker check-tracker"
says = "1 scan flops off every chain"
needs = ["build/tracker/place.def"]
release = true

[[fault]]
name = "slvt_over_top"
build = "python3 tests/faults/slvt_over.py build/tracker/place.def"
command = "make -o place-tracker -o place-tracker_part slvt-tracker"
says = "FAIL  own cells: SLVT"
needs = ["build/tracker/place.def", "build/tracker_part/place.def"]
release = true

[[fault]]
name = "part_insertion_late"
build = "python3 tests/faults/part_insertion_late.py"
command = "make -o finish-tracker -o clock-tracker_part clock-tracker"
says = "FAIL  level skew at slow"
needs = ["build/tracker/final.odb", "build/tracker_part/tracker_part_slow.lib", "build/tracker_part/tracker_part_fast.lib"]
release = true

[[fault]]
name = "scan_enable_top"
build = "python3 tests/faults/scan_enable_cut.py build/tracker/final.v 'u_hub.u_apb.det_gain[6]'"
command = "make -o finish-tracker -o finish-tracker_part scan-sim-tracker"
says = "SCAN FAIL: 1 of 18 chains wrong"
needs = ["build/tracker/final.v", "build/tracker_part/final.v"]
release = true

[[fault]]
name = "pslverr_unreset"
patch = "tests/faults/pslverr_unreset.patch"
command = "make reset-sim"
says = "apb_pslverr is x"
release = true

[[fault]]
name = "part_clock_delayed"
build = "python3 tests/faults/part_clock_delayed.py"
command = "make -o finish-tracker_part -o finish-tracker flat-timing"
says = "flat timing func slow: FAILED"
needs = ["build/tracker/final.v", "build/tracker/final.spef", "build/tracker_part/final.v", "build/tracker_part/final.spef"]
release = true

[[fault]]
name = "lef_pin_moved_top"
build = "python3 tests/faults/lef_pin_moved.py build/handoff/tracker/tracker.lef 'smp_in_data[700]'"
command = "make -o handoff-views-tracker check-lef-tracker"
says = "smp_in_data[700]: LEF shape on M5"
needs = ["build/handoff/tracker/tracker.gds"]
release = true

# top level alone
[[fault]]
name = "rc_scaled"
build = "python3 tests/faults/rc_scaled.py"
command = "python3 flow/layer_rc.py --level tracker:build/layer_rc/tracker:M2-M7:flow/layer_rc_tracker.tcl"
says = "layer_rc: FAIL tracker M"
needs = ["build/layer_rc/tracker/routed.def", "build/layer_rc/tracker/extracted.spef"]
release = true
