#!/usr/bin/env python3
"""List the hand-off views with their sizes and SHA-256 sums, and what each holds."""
import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

CORNERS = {"ss": "SS, 0.63 V, 100 C", "tt": "TT, 0.70 V, 25 C", "ff": "FF, 0.77 V, 0 C"}
CONTENT = [
    (r"gvd_top\.gds", "layout of gvd_top with the eight gvd_tile placements merged; fakeregfile_128x64 is empty"),
    (r"(\w+)\.lef", "abstract of {0}: outline, signal pins, supply pins, obstructions"),
    (r"(\w+)_(ss|tt|ff)\.lib", "timing model of {0} at {corner}, written with this corner alone loaded"),
    (r"(\w+)_(ss|tt|ff)\.spef", "parasitics of the routed {0}, extracted in the {corner} session"),
    (r"(\w+)\.v", "netlist of {0}"),
    (r"(\w+)\.func\.sdc", "constraints of {0}, functional mode"),
    (r"(\w+)\.shift\.sdc", "constraints of {0}, scan shift mode"),
]


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def content(name):
    for pattern, text in CONTENT:
        match = re.fullmatch(pattern, name)
        if match:
            groups = match.groups()
            corner = CORNERS[groups[1]] if len(groups) > 1 else ""
            return text.format(*groups, corner=corner)
    sys.exit(f"handoff manifest: no description for {name}")


def net_capacitances(path):
    """Each net's total capacitance, from its *D_NET line."""
    totals = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                _, net, total = line.split()
                totals[net] = float(total)
    return totals


def spef_spread(paths):
    """The nets whose total capacitance differs between the corners' SPEF, and the largest relative
    difference; None where the corners hold different nets."""
    corners = [net_capacitances(path) for path in paths]
    if any(totals.keys() != corners[0].keys() for totals in corners):
        return None
    differing = 0
    spread = 0.0
    for net in corners[0]:
        values = [totals[net] for totals in corners]
        if max(values) != min(values):
            differing += 1
            spread = max(spread, (max(values) - min(values)) / max(values))
    return len(corners[0]), differing, spread


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--source", nargs="+", default=[], help="the final databases read")
    args = parser.parse_args()

    commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True).stdout.strip()
    lines = [f"Hand-off views of Guangxi-VD, written by make handoff (scripts/handoff_manifest.py) at commit {commit}.",
             "", "Read from:"]
    for source in args.source:
        lines.append(f"  {source}  {Path(source).stat().st_size} bytes  sha256 {digest(source)}")

    # FILES
    rows = []
    notes = []
    for level in args.levels:
        files = sorted((args.folder / level).iterdir())
        if not files:
            sys.exit(f"handoff manifest: {args.folder / level} is empty")
        for path in files:
            rows.append((f"{level}/{path.name}", path.stat().st_size, digest(path), content(path.name)))

        # ASAP7 has one set of extraction rules, so the corners' SPEF are one extraction.
        spefs = [path for path in files if path.suffix == ".spef"]
        if len(spefs) != len(CORNERS):
            sys.exit(f"handoff manifest: {len(spefs)} SPEF files for {level}, one a corner expected")
        compared = spef_spread(spefs)
        if compared is None:
            notes.append(f"The SS, TT and FF SPEF of {level} hold different nets.")
        else:
            nets, differing, spread = compared
            same = "every net" if not differing else \
                f"every net but {differing}, where it differs by at most {100 * spread:.4f}%"
            note = (f"The SS, TT and FF SPEF of {level} are one extraction: ASAP7 has one set of extraction "
                    f"rules (rcx_patterns.rules) and no RC corners. They hold the same {nets} nets, with the same "
                    f"total capacitance on {same}.")
            if len({row[2] for row in rows if row[0].endswith(".spef") and row[0].startswith(f"{level}/")}) > 1:
                note += (" They are not equal byte for byte, because each session divides a few nets into nodes "
                         "and elements a little differently.")
            notes.append(note)

    width = max(len(row[0]) for row in rows)
    lines += ["", f"{'File':<{width}}  {'Bytes':>11}  {'SHA-256':<64}  Content"]
    for name, size, sha, text in rows:
        lines.append(f"{name:<{width}}  {size:>11}  {sha}  {text}")
    lines += ["", "Notes:"] + [f"- {note}" for note in notes] + [
        "- The SRAM fakeregfile_128x64 is the kit's placeholder. It has no layout and a typical timing view only, which "
        "the constraints derate by 10% for the slow and fast corners, so timing through it in gvd_top's models is an "
        "estimate.",
        "- gvd_top's netlist places gvd_tile as a macro. Its netlist is gvd_tile/gvd_tile.v, and its layout is "
        "inside gvd_top.gds.",
        "- The constraints source the sign-off command's helper (/opt/signoff/sdc.tcl) for the mean clock arrival "
        "that the port budgets count from.",
    ]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
