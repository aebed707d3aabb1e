#!/usr/bin/env python3
"""Write the floorplan's bump feed points into the [power] table of the top's sign-off configuration."""
import re
import sys
from pathlib import Path

MARK = "# Feed points below are written by scripts/bump_sources.py from the floorplan's bump step."
PER_LINE = 4


def rails(bumps_path):
    found = {}
    for line in Path(bumps_path).read_text().splitlines():
        match = re.fullmatch(r"sources\.(\w+) = \[(.*)\]", line)
        if match:
            found[match.group(1)] = re.findall(r"\[[^\[\]]+\]", match.group(2))
    if sorted(found) != ["VDD", "VSS"] or not all(found.values()):
        sys.exit(f"bump_sources: {bumps_path} does not give feed points of VDD and VSS")
    return found


def main():
    bumps_path, config_path = sys.argv[1:3]
    found = rails(bumps_path)
    text = Path(config_path).read_text()
    table = re.search(r"^\[power\]\n(.*?)(?=^\[|\Z)", text, re.M | re.S)
    if not table:
        sys.exit(f"bump_sources: {config_path} has no [power] table")
    kept = []
    inside = False
    for line in table.group(1).splitlines():
        if inside:
            inside = line.strip() != "]"
        elif line.startswith("sources."):
            inside = not line.rstrip().endswith("]")
        elif line.strip() and line != MARK:
            kept.append(line)
    body = kept + [MARK]
    for net, points in sorted(found.items()):
        body.append(f"sources.{net} = [")
        for start in range(0, len(points), PER_LINE):
            body.append("    " + ", ".join(points[start:start + PER_LINE]) + ",")
        body.append("]")
    Path(config_path).write_text(text[:table.start(1)] + "\n".join(body) + "\n\n" + text[table.end(1):])
    print(f"bump_sources: {sum(map(len, found.values()))} feed points written to {config_path}")


if __name__ == "__main__":
    main()
