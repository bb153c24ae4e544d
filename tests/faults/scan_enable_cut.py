import re
import sys
from pathlib import Path

# scan enable tied low
path = Path(sys.argv[1])
register = sys.argv[2]
text = path.read_text()
cell = re.compile(r"(\s\\" + re.escape(register) + r"\$\w+\s+\([^;]*?\.SE\()([^)]*)(\))")
text, count = cell.subn(r"\g<1>1'b0\g<3>", text, count=1)
if count != 1:
    sys.exit(f"scan_enable_cut: no scan enable of {register} in {path}")
path.write_text(text)
print(f"scan_enable_cut: scan enable of {register} tied low in {path}")
