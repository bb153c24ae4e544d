#!/usr/bin/env python3
import re
import sys

SECTIONS = {
    "sdc": "constraints match objects",
    "setup": "every endpoint constrained",
}


def main(path):
    lines = open(path, errors="replace").read().splitlines()
    failures = 0
    for key, name in SECTIONS.items():
        try:
            start = lines.index(f"gate-{key}-begin")
            end = lines.index(f"gate-{key}-end")
        except ValueError:
            print(f"FAIL  {name}: markers missing, the check did not run")
            failures += 1
            continue
        faults = []
        for line in lines[start + 1:end]:
            if key == "sdc" and not re.search(r"WARNING|ERROR", line):
                continue
            if key == "setup" and not line.strip():
                continue
            faults.append(line)
        for line in faults[:10]:
            print(f"  {line}")
        state = "FAIL" if faults else "pass"
        print(f"{state}  {name}" + (f": {len(faults)} lines" if faults else ""))
        failures += bool(faults)
    if "gate checks: all passed" not in lines:
        print("FAIL  layout gates: see the lines above")
        failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
