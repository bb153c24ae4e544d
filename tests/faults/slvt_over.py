import re
import sys
from pathlib import Path

# slvt share past 29%
path = Path(sys.argv[1])
text = path.read_text()
start = text.index("\nCOMPONENTS ")
end = text.index("\nEND COMPONENTS", start)
section = text[start:end]
cell = re.compile(r"^(\s*- \S+ )(\w+)_ASAP7_75t_(L|R|SL)\b", re.M)
logic = [m for m in cell.finditer(section) if not re.match(r"(TAPCELL|FILLER|DECAP)", m.group(2))]
slvt = sum(m.group(3) == "SL" for m in logic)
needed = int(0.29 * len(logic)) + 1 - slvt
regular = [m for m in logic if m.group(3) == "R"]
if needed <= 0 or needed > len(regular):
    sys.exit(f"slvt_over: {slvt} of {len(logic)} cells SLVT, {len(regular)} regular, {needed} to swap")
swapped = set(m.start() for m in regular[:needed])
section = cell.sub(lambda m: f"{m.group(1)}{m.group(2)}_ASAP7_75t_SL" if m.start() in swapped else m.group(0), section)
path.write_text(text[:start] + section + text[end:])
print(f"slvt_over: {needed} regular cells of {path} swapped to SLVT, {slvt + needed} of {len(logic)}")
