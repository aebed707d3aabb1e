#!/usr/bin/env python3
"""Count the nets whose wiring the ECO changed, apart from the nets it touched.

Usage: clipped_moves.py START.def ECO.def TOUCHED.txt REPORT.txt
"""
import re
import sys
from pathlib import Path


def routed_nets(path):
    text = Path(path).read_text()
    nets = {}
    for section in ("SPECIALNETS", "NETS"):
        match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
        if not match:
            sys.exit(f"{path}: no {section} section")
        for statement in match.group(1).split(";"):
            statement = statement.strip()
            if not statement.startswith("-"):
                continue
            name = statement.split()[1]
            routing = statement.find("+ ROUTED")
            if routing < 0:
                routing = statement.find("+ FIXED")
            nets[(section, name)] = statement[routing:] if routing >= 0 else ""
    return nets


def main():
    start, eco, touched_path, report_path = sys.argv[1:5]
    before = routed_nets(start)
    after = routed_nets(eco)
    touched = set(Path(touched_path).read_text().split())
    added = [key for key in after if key not in before]
    removed = [key for key in before if key not in after]
    changed = [key for key in after if key in before and after[key] != before[key]]
    moved = sorted(name for section, name in changed if name not in touched)
    with open(report_path, "w") as handle:
        handle.write(f"nets added: {len(added)}\n")
        handle.write(f"nets removed: {len(removed)}\n")
        handle.write(f"nets rerouted: {len(changed)} ({len(changed) - len(moved)} touched by the ECO, "
                     f"{len(moved)} moved by the router)\n")
        for name in moved:
            handle.write(f"  moved: {name}\n")
    print(Path(report_path).read_text().splitlines()[2])


if __name__ == "__main__":
    main()
