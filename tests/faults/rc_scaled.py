import sys
from pathlib import Path

# capacitance 10% high
path = Path("build/layer_rc/tracker/extracted.spef")
lines = path.read_text().split("\n")
count = 0
for index, line in enumerate(lines):
    if line.startswith("*D_NET"):
        fields = line.split()
        fields[2] = f"{float(fields[2]) * 1.1:.6g}"
        lines[index] = " ".join(fields)
        count += 1
if not count:
    sys.exit(f"rc_scaled: no net in {path}")
path.write_text("\n".join(lines))
print(f"rc_scaled: total capacitance of {count} nets in {path} scaled by 1.1")
