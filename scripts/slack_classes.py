"""Worst slack by class of endpoint, read from the sign-off run's endpoint slacks of one mode and corner.

A class is the first part of the endpoint register's name (u_lms, u_feeder3) or the output port's bus
name. Paths that start at the ACS loop's registers are counted again as their own class. The run's
timing folder holds MODE/CORNER/sta.tsv, whose 'slack' rows give check, slack in ns, endpoint and
startpoint.
"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path


def endpoint_class(endpoint):
    if "/" not in endpoint:
        return "port " + re.sub(r"\[.*", "", endpoint)
    first = re.split(r"[./]", endpoint)[0]
    first = re.sub(r"\[.*", "", first)
    if first.startswith("spare_"):
        return "spare cells"
    return first


def read_slacks(path):
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 7:
            sys.exit(f"{path}:{number}: slack row with {len(fields)} fields")
        rows.append((fields[1], float(fields[4]) * 1000.0, fields[5], fields[6]))
    if not rows:
        sys.exit(f"{path}: no slack rows")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("timing", type=Path, help="the sign-off run's timing folder")
    parser.add_argument("mode")
    parser.add_argument("corner")
    parser.add_argument("--check", choices=["max", "min"], default="max")
    parser.add_argument("--loop", default="", help="startpoint pattern of the ACS loop's registers")
    arguments = parser.parse_args()

    rows = read_slacks(arguments.timing / arguments.mode / arguments.corner / "sta.tsv")
    classes = {}
    for check, slack, endpoint, startpoint in rows:
        if check != arguments.check:
            continue
        names = [endpoint_class(endpoint)]
        if arguments.loop and fnmatch.fnmatch(startpoint, arguments.loop):
            names.append("ACS loop (from " + arguments.loop + ")")
        for name in names:
            entry = classes.setdefault(name, [0, 0, float("inf"), ""])
            entry[0] += 1
            if slack < 0:
                entry[1] += 1
            if slack < entry[2]:
                entry[2] = slack
                entry[3] = f"{startpoint} to {endpoint}"
    if not classes:
        sys.exit(f"no {arguments.check} slack rows")

    print(f"{arguments.mode} {arguments.corner} {arguments.check}: worst slack by class of endpoint, ps")
    print(f"{'class':28} {'ends':>6} {'failing':>7} {'worst':>8}  worst path")
    for name, (count, failing, worst, path) in sorted(classes.items(), key=lambda item: item[1][2]):
        print(f"{name:28} {count:6d} {failing:7d} {worst:8.1f}  {path}")


if __name__ == "__main__":
    main()
