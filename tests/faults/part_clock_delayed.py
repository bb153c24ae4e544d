import re
import sys
from pathlib import Path

# partition 5 tap delayed
path = Path(sys.argv[1] if len(sys.argv) > 1 else "build/tracker/final.v")
text = path.read_text()
tap = re.compile(r"^(\s*)\w+(\s+clk_tap_part5\s+\()", re.M)
text, count = tap.subn(r"\g<1>HB4xp67_ASAP7_75t_R\g<2>", text, count=1)
if count != 1:
    sys.exit(f"part_clock_delayed: no clk_tap_part5 in {path}")
path.write_text(text)
print(f"part_clock_delayed: clk_tap_part5 of {path} swapped to HB4xp67_ASAP7_75t_R")
