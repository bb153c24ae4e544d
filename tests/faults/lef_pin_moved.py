import re
import sys
from pathlib import Path

# pin moved 48 nm
path = Path(sys.argv[1])
pin = sys.argv[2]
text = path.read_text()
block = re.compile(r"(  PIN " + re.escape(pin) + r"\n.*?  END " + re.escape(pin) + r"\n)", re.S)
match = block.search(text)
if not match:
    sys.exit(f"lef_pin_moved: no pin {pin} in {path}")


def moved(rect):
    x0, y0, x1, y1 = (float(value) for value in rect.group(1).split())
    return f"RECT  {x0 + 0.048:.3f} {y0:g} {x1 + 0.048:.3f} {y1:g} ;"


shapes = re.sub(r"RECT\s+([-\d. ]+?)\s*;", moved, match.group(1))
path.write_text(text[:match.start()] + shapes + text[match.end():])
print(f"lef_pin_moved: {pin} of {path} moved by 48 nm")
