import re
import sys
from pathlib import Path

# partition insertion 60 ps late
path = Path("build/clock_report/tracker_part/clock_insertion.slow.tcl")
text = path.read_text()
mean = re.compile(r"(set clock_mean_ps\(core_clk\) )([\d.]+)")
text, count = mean.subn(lambda m: f"{m.group(1)}{float(m.group(2)) + 60.0:.1f}", text, count=1)
if count != 1:
    sys.exit(f"part_insertion_late: no core_clk insertion in {path}")
path.write_text(text)
print(f"part_insertion_late: core_clk insertion in {path} raised by 60 ps")
