import re
import sys
from pathlib import Path

# spare flop woken up
# its D pin leaves the tie net for a net of the design, or with QN given, its
# output joins that net as a second driver
path = Path(sys.argv[1])
pin = sys.argv[2] if len(sys.argv) > 2 else "D"
flop = "spare_0_flop0"
text = path.read_text()
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
section = text[start:end]

if pin == "D":
    term = f" ( {flop} D )"
    if section.count(term) != 1:
        sys.exit(f"spare_live: {term.strip()} not found once in {path}")
    section = section.replace(term, "")

# the first net that a flop of the design drives
live = re.search(r"^\s*- (\S+) \( (?!spare_)\S+ QN \)", section, re.M)
if not live:
    sys.exit(f"spare_live: no net driven by a flop in {path}")
section = section[:live.end(1)] + f" ( {flop} {pin} )" + section[live.end(1):]
path.write_text(text[:start] + section + text[end:])
print(f"spare_live: {flop} {pin} joined net {live.group(1)} in {path}")
