import sys
from pathlib import Path

# chain 17 cut open
path = Path(sys.argv[1] if len(sys.argv) > 1 else "build/tracker/place.def")
text = path.read_text()
term = r" ( u_hub.u_apb.det_gain\[6\]$_DFF_P_ SI )"
if text.count(term) != 1:
    sys.exit(f"broken_chain: {term.strip()} not found once in {path}")
path.write_text(text.replace(term, ""))
print(f"broken_chain: scan input of u_hub.u_apb.det_gain[6] cut in {path}")
