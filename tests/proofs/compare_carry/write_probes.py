#!/usr/bin/env python3
"""Writes copies of the tile package in which the prefix adder drops one group-generate term."""
import re
import sys
from pathlib import Path

# Nodes are (position, span). Node (1, 1) feeds only the even sum bits, while the compare reads bit 11;
# node (2, 2) feeds bits 3, 7, 11 and 15.
NODES = {"gvd_pkg_unused_node": (1, 1), "gvd_pkg_sign_node": (2, 2)}

UPDATE = (r"group_generate\[position\]\s*=\s*group_generate\[position\]\s*\|\s*"
          r"\(group_propagate\[position\] & group_generate\[position - span\]\);")


def node_copy(text, name, position, span):
    matches = list(re.finditer(UPDATE, text))
    if len(matches) != 1:
        sys.exit(f"write_probes: group-generate update found {len(matches)} times in the package, expected once")
    update = matches[0]
    dropped = (f"group_generate[position] = group_generate[position] | (group_propagate[position] "
               f"& group_generate[position - span] & !(position == {position} && span == {span}));")
    copy = text[:update.start()] + dropped + text[update.end():]

    header = list(re.finditer(r"^package gvd_pkg;", copy, re.M))
    if len(header) != 1:
        sys.exit("write_probes: package gvd_pkg not found once")
    return copy[:header[0].start()] + f"package {name};" + copy[header[0].end():]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: write_probes.py RTL_TILE_DIR OUT_DIR")
    text = (Path(sys.argv[1]) / "gvd_pkg.sv").read_text()
    out = Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    for name, (position, span) in NODES.items():
        (out / f"{name}.sv").write_text(node_copy(text, name, position, span))


if __name__ == "__main__":
    main()
