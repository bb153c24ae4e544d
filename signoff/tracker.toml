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
# directions, over the die of 761.0 x 125.8 um. Each point lies on an M9 strap
# of its rail (VDD straps at x = 5 + 10k um, VSS at x = 10k um).
[power]
sources.VDD = [
    ["M9", 25, 22], ["M9", 75, 22], ["M9", 125, 22], ["M9", 175, 22], ["M9", 225, 22], ["M9", 275, 22], ["M9", 325, 22], ["M9", 375, 22],
    ["M9", 425, 22], ["M9", 475, 22], ["M9", 525, 22], ["M9", 575, 22], ["M9", 625, 22], ["M9", 675, 22], ["M9", 725, 22], ["M9", 25, 72],
    ["M9", 75, 72], ["M9", 125, 72], ["M9", 175, 72], ["M9", 225, 72], ["M9", 275, 72], ["M9", 325, 72], ["M9", 375, 72], ["M9", 425, 72],
    ["M9", 475, 72], ["M9", 525, 72], ["M9", 575, 72], ["M9", 625, 72], ["M9", 675, 72], ["M9", 725, 72], ["M9", 25, 122], ["M9", 75, 122],
    ["M9", 125, 122], ["M9", 175, 122], ["M9", 225, 122], ["M9", 275, 122], ["M9", 325, 122], ["M9", 375, 122], ["M9", 425, 122], ["M9", 475, 122],
    ["M9", 525, 122], ["M9", 575, 122], ["M9", 625, 122], ["M9", 675, 122], ["M9", 725, 122],
]
sources.VSS = [
    ["M9", 50, 47], ["M9", 100, 47], ["M9", 150, 47], ["M9", 200, 47], ["M9", 250, 47], ["M9", 300, 47], ["M9", 350, 47], ["M9", 400, 47],
    ["M9", 450, 47], ["M9", 500, 47], ["M9", 550, 47], ["M9", 600, 47], ["M9", 650, 47], ["M9", 700, 47], ["M9", 750, 47], ["M9", 50, 97],
    ["M9", 100, 97], ["M9", 150, 97], ["M9", 200, 97], ["M9", 250, 97], ["M9", 300, 97], ["M9", 350, 97], ["M9", 400, 97], ["M9", 450, 97],
    ["M9", 500, 97], ["M9", 550, 97], ["M9", 600, 97], ["M9", 650, 97], ["M9", 700, 97], ["M9", 750, 97],
]
