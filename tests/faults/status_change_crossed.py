import csv
import sys
from pathlib import Path

# the new inputs of the two changed registers swapped in the change list
path = Path(sys.argv[1] if len(sys.argv) > 1 else "build/tracker_status/changes.csv")
with open(path, newline="") as handle:
    rows = list(csv.reader(handle))
lines = [index for index, row in enumerate(rows) if row and row[0] == "reconnect"]
if len(lines) != 2:
    sys.exit(f"status_change_crossed: {len(lines)} reconnect lines in {path}, expected 2")
first, second = lines
rows[first][4], rows[second][4] = rows[second][4], rows[first][4]
with open(path, "w", newline="") as handle:
    csv.writer(handle, lineterminator="\n").writerows(rows)
print(f"status_change_crossed: new inputs of {rows[first][1]} and {rows[second][1]} swapped in {path}")
