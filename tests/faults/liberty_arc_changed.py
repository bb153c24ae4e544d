import re
import sys
from pathlib import Path

# setup arc 8 ps high
path = Path(sys.argv[1])
pin = sys.argv[2]
text = path.read_text()
start = text.find(f'pin("{pin}") {{')
setup = text.find("timing_type : setup_rising;", start)
table = text.find("rise_constraint(", setup)
values = text.find("values(", table)
end = text.find(");", values)
if min(start, setup, table, values, end) < 0 or text.find(f'pin("', start + 1, setup) >= 0:
    sys.exit(f"liberty_arc_changed: no setup arc of {pin} in {path}")
raised = re.sub(r"-?\d+(?:\.\d+)?", lambda m: f"{float(m.group(0)) + 8.0:g}", text[values + len("values("):end])
path.write_text(text[:values + len("values(")] + raised + text[end:])
print(f"liberty_arc_changed: setup rise of {pin} in {path} raised by 8 ps")
