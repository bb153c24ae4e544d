import re
import sys
from pathlib import Path

# pin off its edge
path = Path("build/tracker_part/place.def")
text = path.read_text()
pin = re.compile(r"(- smp_in_data\[100\] \+ NET .*?\+ (?:FIXED|PLACED) \( \d+ )(\d+)( \))", re.S)
text, count = pin.subn(r"\g<1>42\g<3>", text, count=1)
if count != 1:
    sys.exit(f"pin_off_edge: no smp_in_data[100] in {path}")
path.write_text(text)
print(f"pin_off_edge: smp_in_data[100] moved to the bottom edge of {path}")
