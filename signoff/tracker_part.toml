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
name = ["ovl_in_*", "rdx_in_data", "offset", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.700]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["det_gain"]
modes = ["func", "shift"]
input_ns = [0.030, 0.700]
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

# own scripts' faults
[[fault]]
name = "pin_off_edge"
build = "python3 tests/faults/pin_off_edge.py"
command = "make -o place-tracker_part check-tracker_part"
says = "misplaced: smp_in_data[100]"
needs = ["build/tracker_part/place.def"]
release = true

[[fault]]
name = "slvt_over_part"
build = "python3 tests/faults/slvt_over.py build/tracker_part/place.def"
command = "make -o place-tracker_part slvt-tracker_part"
says = "FAIL  own cells: SLVT"
needs = ["build/tracker_part/place.def"]
release = true

[[fault]]
name = "spare_live_part"
build = "python3 tests/faults/spare_live.py build/tracker_part/place.def"
command = "make -o place-tracker_part check-tracker_part"
says = "1 scan flops off every chain"
needs = ["build/tracker_part/place.def"]
release = true

[[fault]]
name = "clock_cut_part"
build = "make fault-layout FAULT_SCRIPT=tests/faults/part_clock_cut.tcl"
command = "make -o finish-tracker_part clock-tracker_part"
says = "core_clk registers: no register clock pins found"
needs = ["build/tracker_part/final.odb"]
release = true

[[fault]]
name = "scan_enable_part"
build = "python3 tests/faults/scan_enable_cut.py build/tracker_part/final.v 'det_err[10]'"
command = "make -o finish-tracker_part scan-sim-tracker_part"
says = "SCAN FAIL: 1 of 2 chains wrong"
needs = ["build/tracker_part/final.v"]
release = true

[[fault]]
name = "lef_pin_moved_part"
build = "python3 tests/faults/lef_pin_moved.py build/handoff/tracker_part/tracker_part.lef 'det_err[3]'"
command = "make -o handoff-views-tracker_part check-lef-tracker_part"
says = "det_err[3]: LEF shape on M5"
needs = ["build/handoff/tracker_part/tracker_part.gds"]
release = true

# fast corner alone
[[fault]]
name = "liberty_arc_part"
build = "python3 tests/faults/liberty_arc_changed.py build/handoff/tracker_part/tracker_part_fast.lib 'offset[0]'"
command = "python3 flow/liberty_check.py --liberty build/handoff/tracker_part/tracker_part_fast.lib --flat build/handoff_check/tracker_part_fast.flat --tolerance 5"
says = "FAIL setup offset[0] clk rise"
needs = ["build/handoff/tracker_part/tracker_part_fast.lib", "build/handoff_check/tracker_part_fast.flat"]
release = true

[[fault]]
name = "liberty_wire_part"
build = "python3 tests/faults/view_wire_dropped.py build/handoff/tracker_part/tracker_part_slow.lib 'rdx_out_data[32]'"
command = "python3 flow/liberty_check.py --liberty build/handoff/tracker_part/tracker_part_slow.lib --flat build/handoff_check/tracker_part_slow.flat --tolerance 5"
says = "FAIL early rdx_out_data[32] clk"
needs = ["build/handoff/tracker_part/tracker_part_slow.lib", "build/handoff_check/tracker_part_slow.flat"]
release = true
