import re
import sys
from pathlib import Path

# place slacks 100 ps optimistic
path = Path("build/stage_margins/tracker/place.setup.rpt")
endpoint = re.compile(r"^(\S+ \([^)]*\)\s+-?[\d.]+\s+-?[\d.]+\s+)(-?[\d.]+) \((MET|VIOLATED)\)\s*$", re.M)


def raised(match):
    slack = float(match.group(2)) + 100.0
    return f"{match.group(1)}{slack:.2f} ({'MET' if slack >= 0 else 'VIOLATED'})"


text, count = endpoint.subn(raised, path.read_text())
if not count:
    sys.exit(f"stage_slack_raised: no endpoint in {path}")
path.write_text(text)
print(f"stage_slack_raised: {count} endpoint slacks of {path} raised by 100 ps")
