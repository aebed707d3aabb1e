#!/usr/bin/env python3
"""Hold a built abstract of the top to a released one: the same outline and every pin's layer and shapes."""
import argparse
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation
from pathlib import Path

SHOWN_DIFFERENCES = 20


class AbstractError(Exception):
    """A file that is missing, or holds a line that the reader does not understand."""


class Abstract:
    def __init__(self, source):
        self.source = source
        self.macro = None
        self.size = None
        self.origin = (Decimal(0), Decimal(0))
        self.pins = {}      # name -> [direction, use, Counter of (layer, rect)]
        self.obstruction_shapes = 0


def number(text, where):
    try:
        value = Decimal(text)
    except InvalidOperation:
        raise AbstractError(f"{where}: '{text}' is not a number") from None
    if not value.is_finite():
        raise AbstractError(f"{where}: '{text}' is not a number")
    return value


def plain(value):
    return format(value.normalize(), "f")


def rect_of(values, where):
    x1, y1, x2, y2 = (number(value, where) for value in values)
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


# LEF ABSTRACT
# One macro, one statement a line, as the flow writes it. A line that none of these patterns takes stops
# the check, so that a construct the comparison does not know (a polygon, a via, a second macro) is never
# passed over.
NAME = r"(\S+)"
NUM = r"(\S+)"
LEF_LINES = [
    ("version", re.compile(r"VERSION \S+ ;")),
    ("busbit", re.compile(r'BUSBITCHARS "\S+" ;')),
    ("divider", re.compile(r'DIVIDERCHAR "\S+" ;')),
    ("units", re.compile(r"UNITS")),
    ("database", re.compile(rf"DATABASE MICRONS {NUM} ;")),
    ("end_units", re.compile(r"END UNITS")),
    ("macro", re.compile(rf"MACRO {NAME}")),
    ("foreign", re.compile(rf"FOREIGN {NAME} {NUM} {NUM} ;")),
    ("class", re.compile(r"CLASS BLOCK ;")),
    ("origin", re.compile(rf"ORIGIN {NUM} {NUM} ;")),
    ("size", re.compile(rf"SIZE {NUM} BY {NUM} ;")),
    ("pin", re.compile(rf"PIN {NAME}")),
    ("direction", re.compile(r"DIRECTION (INPUT|OUTPUT|INOUT|OUTPUT TRISTATE|FEEDTHRU) ;")),
    ("use", re.compile(r"USE (SIGNAL|POWER|GROUND|CLOCK|ANALOG|SCAN|TIEOFF|RESET) ;")),
    ("port", re.compile(r"PORT")),
    ("layer", re.compile(rf"LAYER {NAME} ;")),
    ("rect", re.compile(rf"RECT {NUM} {NUM} {NUM} {NUM} ;")),
    ("obs", re.compile(r"OBS")),
    ("end_library", re.compile(r"END LIBRARY")),
    ("end_name", re.compile(rf"END {NAME}")),
    ("end", re.compile(r"END")),
]
ENCLOSING = {
    "version": (None,), "busbit": (None,), "divider": (None,), "units": (None,), "macro": (None,),
    "end_library": (None,), "database": ("units",), "end_units": ("units",),
    "foreign": ("macro",), "class": ("macro",), "origin": ("macro",), "size": ("macro",), "pin": ("macro",),
    "obs": ("macro",), "direction": ("pin",), "use": ("pin",), "port": ("pin",),
    "layer": ("port", "obs"), "rect": ("port", "obs"),
}


def read_lef(path, text=None):
    path = Path(path)
    if text is None:
        if not path.is_file():
            raise AbstractError(f"{path}: file not found")
        text = path.read_text()
    abstract = Abstract(str(path))
    block = []          # open blocks, innermost last: ("units"|"macro"|"pin"|"port"|"obs", name)
    pin = layer = None
    finished = False
    for line_number, raw in enumerate(text.splitlines(), 1):
        where = f"{path}:{line_number}"
        line = " ".join(raw.split())
        if not line or line.startswith("#"):
            continue
        if finished:
            raise AbstractError(f"{where}: text after END LIBRARY")
        kind = match = None
        for kind, pattern in LEF_LINES:
            match = pattern.fullmatch(line)
            if match:
                break
        if not match:
            raise AbstractError(f"{where}: line not understood: {line[:80]}")
        inside = block[-1][0] if block else None
        if kind not in ("end_name", "end") and inside not in ENCLOSING[kind]:
            raise AbstractError(f"{where}: '{line}' is out of place ({'inside ' + inside if inside else 'outside any block'})")

        if kind == "units":
            block.append(("units", None))
        elif kind == "end_units":
            block.pop()
        elif kind == "macro":
            if abstract.macro is not None:
                raise AbstractError(f"{where}: a second macro ({match.group(1)}); one abstract a file is expected")
            abstract.macro = match.group(1)
            block.append(("macro", abstract.macro))
        elif kind == "origin":
            abstract.origin = (number(match.group(1), where), number(match.group(2), where))
        elif kind == "size":
            abstract.size = (number(match.group(1), where), number(match.group(2), where))
        elif kind == "pin":
            pin = match.group(1)
            if pin in abstract.pins:
                raise AbstractError(f"{where}: pin {pin} is defined twice")
            abstract.pins[pin] = [None, None, Counter()]
            block.append(("pin", pin))
        elif kind == "direction":
            abstract.pins[pin][0] = match.group(1)
        elif kind == "use":
            abstract.pins[pin][1] = match.group(1)
        elif kind == "port":
            layer = None
            block.append(("port", pin))
        elif kind == "obs":
            layer = None
            block.append(("obs", None))
        elif kind == "layer":
            layer = match.group(1)
        elif kind == "rect":
            if layer is None:
                raise AbstractError(f"{where}: RECT before any LAYER")
            if inside == "port":
                abstract.pins[pin][2][(layer, rect_of(match.groups(), where))] += 1
            else:
                abstract.obstruction_shapes += 1
        elif kind == "end":
            if inside not in ("port", "obs"):
                raise AbstractError(f"{where}: END closes no PORT or OBS")
            block.pop()
        elif kind == "end_name":
            name = match.group(1)
            if not block or block[-1][0] not in ("macro", "pin") or block[-1][1] != name:
                raise AbstractError(f"{where}: 'END {name}' closes no open block of that name")
            block.pop()
        elif kind == "end_library":
            finished = True

    if block or not finished:
        raise AbstractError(f"{path}: cut short, {'block ' + block[-1][0] + ' still open' if block else 'no END LIBRARY'}")
    if abstract.macro is None or abstract.size is None:
        raise AbstractError(f"{path}: no macro with a SIZE")
    for name, (direction, use, shapes) in abstract.pins.items():
        if direction is None or use is None or not shapes:
            raise AbstractError(f"{path}: pin {name} lacks its direction, use or shapes")
    return abstract


# REFERENCE
# Written by dropin_reference.py: the macro, its size and origin, then one line a pin shape.
def write_reference(abstract, path, comment):
    lines = [f"# {comment}", f"MACRO {abstract.macro}",
             f"SIZE {plain(abstract.size[0])} {plain(abstract.size[1])}",
             f"ORIGIN {plain(abstract.origin[0])} {plain(abstract.origin[1])}"]
    for name in sorted(abstract.pins):
        direction, use, shapes = abstract.pins[name]
        for (layer, rect), count in sorted(shapes.items()):
            for _ in range(count):
                lines.append(f"PIN {name} {direction.replace(' ', '_')} {use} {layer} {' '.join(plain(v) for v in rect)}")
    Path(path).write_text("\n".join(lines) + "\n")


def read_reference(path):
    path = Path(path)
    if not path.is_file():
        raise AbstractError(f"{path}: file not found")
    abstract = Abstract(str(path))
    for line_number, raw in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{line_number}"
        words = raw.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "MACRO" and len(words) == 2 and abstract.macro is None:
            abstract.macro = words[1]
        elif words[0] == "SIZE" and len(words) == 3 and abstract.size is None:
            abstract.size = (number(words[1], where), number(words[2], where))
        elif words[0] == "ORIGIN" and len(words) == 3:
            abstract.origin = (number(words[1], where), number(words[2], where))
        elif words[0] == "PIN" and len(words) == 9:
            name, direction, use, layer = words[1:5]
            entry = abstract.pins.setdefault(name, [direction.replace("_", " "), use, Counter()])
            if entry[:2] != [direction.replace("_", " "), use]:
                raise AbstractError(f"{where}: pin {name} has another direction or use than on its first line")
            entry[2][(layer, rect_of(words[5:9], where))] += 1
        else:
            raise AbstractError(f"{where}: line not understood: {raw[:80]}")
    if abstract.macro is None or abstract.size is None or not abstract.pins:
        raise AbstractError(f"{path}: no macro, size or pin")
    return abstract


# COMPARISON

def edge_of(rect, size):
    x1, y1, x2, y2 = rect
    edges = [name for name, touches in (("west", x1 == 0), ("east", x2 == size[0]),
                                         ("south", y1 == 0), ("north", y2 == size[1])) if touches]
    return "/".join(edges) or "inside"


def shape_text(shape, size):
    layer, rect = shape
    return f"{layer} ({' '.join(plain(v) for v in rect)}, {edge_of(rect, size)})"


def compare(reference, built):
    differences = []
    if built.macro != reference.macro:
        differences.append(f"macro {built.macro}, released as {reference.macro}")
    if built.size != reference.size:
        differences.append(f"size {plain(built.size[0])} x {plain(built.size[1])} um, "
                           f"released as {plain(reference.size[0])} x {plain(reference.size[1])} um")
    if built.origin != reference.origin:
        differences.append(f"origin ({plain(built.origin[0])}, {plain(built.origin[1])}), "
                           f"released as ({plain(reference.origin[0])}, {plain(reference.origin[1])})")
    for name in sorted(reference.pins.keys() - built.pins.keys()):
        differences.append(f"pin {name}: missing from the built abstract")
    for name in sorted(built.pins.keys() - reference.pins.keys()):
        differences.append(f"pin {name}: not in the released abstract")
    for name in sorted(reference.pins.keys() & built.pins.keys()):
        released_direction, released_use, released_shapes = reference.pins[name]
        direction, use, shapes = built.pins[name]
        if (direction, use) != (released_direction, released_use):
            differences.append(f"pin {name}: {direction} {use}, released as {released_direction} {released_use}")
        gone = released_shapes - shapes
        added = shapes - released_shapes
        if gone or added:
            was = ", ".join(shape_text(shape, reference.size) for shape in sorted(gone.elements())) or "nothing"
            now = ", ".join(shape_text(shape, built.size) for shape in sorted(added.elements())) or "nothing"
            differences.append(f"pin {name}: {now} in place of {was}")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="pin list of the released abstract, from dropin_reference.py")
    parser.add_argument("lef", help="the built abstract")
    parser.add_argument("--report", help="file for the whole list of differences")
    args = parser.parse_args()

    try:
        reference = read_reference(args.reference)
        built = read_lef(args.lef)
    except (AbstractError, OSError, UnicodeDecodeError) as error:
        print(f"drop-in check could not run: {error}")
        return 2

    differences = compare(reference, built)
    supply = sum(1 for _, use, _ in reference.pins.values() if use in ("POWER", "GROUND"))
    shapes = sum(sum(entry[2].values()) for entry in reference.pins.values())
    summary = [
        f"drop-in check of {args.lef} against {args.reference}",
        f"released outline {plain(reference.size[0])} x {plain(reference.size[1])} um, built "
        f"{plain(built.size[0])} x {plain(built.size[1])} um",
        f"{len(reference.pins)} released pins compared ({len(reference.pins) - supply} signal, {supply} supply, "
        f"{shapes} shapes) with {len(built.pins)} built pins; {built.obstruction_shapes} obstruction shapes read, "
        "not compared",
    ]
    verdict = f"{'met   ' if not differences else 'MISSED'} drop-in {reference.macro}: " + (
        "outline and every pin's direction, use, layers and shapes as released" if not differences
        else f"{len(differences)} difference{'s' if len(differences) > 1 else ''}")
    listing = [f"  {line}" for line in differences]
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(summary + listing + [verdict]) + "\n")
    print("\n".join(summary + listing[:SHOWN_DIFFERENCES]))
    if len(listing) > SHOWN_DIFFERENCES:
        print(f"  and {len(listing) - SHOWN_DIFFERENCES} more, listed in {args.report or 'no report file'}")
    print(verdict)
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
