include = "signoff/tracker_part.limits.toml"
design = "designs/tracker_part.json"

[files]
synth = "build/tracker_part/synth.v"
def = "build/tracker_part/final.def"
gds = "build/tracker_part/final.gds"

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
# run-time copy with the placeholder clock energies of rclk and wclk at zero,
# since the 2.0 mW counted for each SRAM already stands for its whole power
lib = "build/tech/fakeregfile_64x64.lib"
model = ["sim/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/tracker_part.func.sdc"]
vars = { SCAN_EN = "0" }

[[mode]]
name = "shift"
sdc = ["constraints/tracker_part.shift.sdc"]

# port budgets
[[timing.port]]
name = ["smp_in_data"]
modes = ["func"]
input_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["smp_in_valid"]
modes = ["func"]
input_ns = [0.0, 0.630]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["smp_out_*"]
modes = ["func"]
output_ns = [0.0, 0.450]
load_ff = 4.0

[[timing.port]]
name = ["ovl_in_*", "rdx_in_data", "det_gain", "offset", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.700]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["ovl_out_*", "rdx_out_data", "det_err", "det_valid"]
modes = ["func"]
output_ns = [0.0, 0.730]
load_ff = 4.0

[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"
