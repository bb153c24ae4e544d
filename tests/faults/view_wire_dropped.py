import re
import sys
from pathlib import Path

# an output pin's capacitance, which holds the wire inside the block, set to
# zero: a reader then times the arc from the external load alone
path = Path(sys.argv[1])
pin = sys.argv[2]
text = path.read_text()
start = text.find(f'pin("{pin}")')
if start < 0:
    sys.exit(f"view_wire_dropped: no pin {pin} in {path}")
head = re.compile(r"(\n\s*direction : output;\n\s*)capacitance : [\d.]+;")
match = head.match(text, start + len(f'pin("{pin}") {{'))
if not match:
    sys.exit(f"view_wire_dropped: {pin} of {path} is no output with a capacitance")
text = text[:match.start()] + match.group(1) + "capacitance : 0;" + text[match.end():]
path.write_text(text)
print(f"view_wire_dropped: {pin} of {path} now has no capacitance")
