#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets."""
import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout import LayoutError, Netlist, read_def, read_lef  # noqa: E402
from settings import SettingsError, dict_of, read_settings  # noqa: E402

# TARGETS
# The flow sizes each core for its utilization after routing, from the synthesized area and a growth
# factor taken from the last run, then snaps the outline to whole double rows and pin pitches. We accept
# 2 points either side: the snapping moves a tile's figure by less than 1 point, and the rest covers
# the growth of repair between runs.
UTILIZATION_TOLERANCE = 0.02
ASPECT_TOLERANCE = 0.02
TARGETS = {
    "gvd_tile": {"utilization": 0.66, "signal_top": "M6", "supply_top": "M6", "supply_pin": "M6", "chains": 8},
    "gvd_top": {"utilization": 0.62, "signal_top": "M7", "supply_top": "M9", "supply_pin": None, "chains": 8},
}
TOP_ASPECT = 1.3
CHANNEL_MAX = 12.0
ROW_PAIR = 0.54
TILE_MASTER = "gvd_tile"
SRAM_MASTER = "fakeregfile_128x64"
SOUTH_TILES = [f"u_tile{index}" for index in range(4)]
NORTH_TILES = [f"u_tile{index}" for index in range(4, 8)]
BLOCKED_OVER_SRAM = ["M1", "M2", "M3", "M4"]
CORNER_REACH = 10.0     # um from the south-west corner for clk_core

# The first stage of each synchronizer wrapper, by module.
SYNCHRONIZERS = {"gvd_sync": "capture", "gvd_reset_sync": "capture_n"}

SCAN_FLOP = re.compile(r"^SDFH")
FLOP = re.compile(r"^(SDFH|DFF)")

# Spare groups are named spare_REGION_INDEX_CELL; they count towards no size figure. Their share of the
# level's own cells and the farthest register from a spare flop are held to these bounds.
# A spare whose output drives a net has been taken by an ECO and counts as a function cell from then on.
# A group's tie cell always drives the group's tie net, so it counts as taken only where that net reaches
# a cell other than a free spare.
SPARE = re.compile(r"^spare_([a-z]+)_(\d+)_")
TIE = re.compile(r"^TIE")
SPARE_SHARE = (0.005, 0.015)
SPARE_REACH = {"gvd_tile": 20.0, "gvd_top": 40.0}
CLOCK_GATE = re.compile(r"^ICG")
EPSILON = 1e-3


class Report:
    def __init__(self, level):
        self.level = level
        self.items = []

    def item(self, name, met, detail):
        self.items.append((name, bool(met), detail))
        print(f"{'met   ' if met else 'MISSED'} {name}: {detail}")

    def close(self):
        missed = [name for name, met, _ in self.items if not met]
        print(f"floorplan check of {self.level}: {len(self.items) - len(missed)} items met, {len(missed)} missed")
        return 1 if missed else 0


def bus_index(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > EPSILON and min(a[3], b[3]) - max(a[1], b[1]) > EPSILON


def layer_range_top(value, where):
    """The upper layer of a setting such as 'M2-M6' or 'M5 M6'."""
    names = re.split(r"[-\s]+", value.strip())
    if not names or not all(re.fullmatch(r"M\d+", name) for name in names):
        raise SettingsError(f"{where}: '{value}' is not a layer or layer range")
    return max(names, key=lambda name: int(name[1:]))


def rank(name):
    return int(name[1:]) if re.fullmatch(r"M\d+", name) else 99


def need(values, name, where):
    if name not in values:
        raise SettingsError(f"{where}: no setting '{name}'")
    return values[name]


# SETTINGS

def check_settings(report, level, values, where):
    target = TARGETS[level]
    utilization = float(need(values, "floorplan_utilization", where))
    report.item("settings: utilization", abs(utilization - target["utilization"]) < 1e-6,
                f"floorplan_utilization {utilization} against the target {target['utilization']}")
    chains = int(need(values, "scan_chains", where))
    report.item("settings: scan chains", chains == target["chains"], f"scan_chains {chains}, target {target['chains']}")
    for name in ("signal_layers", "clock_layers"):
        top = layer_range_top(need(values, name, where), where)
        report.item(f"settings: {name}", rank(top) <= rank(target["signal_top"]),
                    f"up to {top}, limit {target['signal_top']}")
    if "pin_layers" in values:
        pins = " ".join(dict_of(values["pin_layers"], where).values())
    else:
        pins = need(values, "pin_layer", where)
    top = layer_range_top(pins, where)
    report.item("settings: pin layers", rank(top) <= rank(target["signal_top"]), f"up to {top}, limit {target['signal_top']}")

    # The tile names its strap layers; the top gives a width for each layer of its grid.
    if "strap_layers" in values:
        straps = layer_range_top(values["strap_layers"], where)
    else:
        straps = layer_range_top(" ".join(dict_of(need(values, "strap_width", where), where)), where)
    report.item("settings: strap layers", rank(straps) <= rank(target["supply_top"]),
                f"up to {straps}, limit {target['supply_top']}")

    layout = dict_of(need(values, "top_layout", where), where)
    gaps = {key: float(layout[key]) for key in ("column_gap", "row_gap")}
    report.item("settings: channels", all(gap <= CHANNEL_MAX for gap in gaps.values()),
                ", ".join(f"{key} {gap} um" for key, gap in gaps.items()) + f", limit {CHANNEL_MAX} um")
    aspect = float(layout["aspect"] if level == "gvd_tile" else need(values, "floorplan_aspect", where))
    report.item("settings: top aspect", abs(aspect - TOP_ASPECT) < 1e-6, f"{aspect}, target {TOP_ASPECT}")
    if level == "gvd_tile":
        report.item("settings: supply pins", straps == target["supply_pin"],
                    f"top strap layer {straps}, where the supply pins must be on {target['supply_pin']}")


# PLACEMENT

def free_spares(design, library):
    """Names of the spare cells that no ECO has taken, worked out once for each design."""
    if getattr(design, "free_spares", None) is not None:
        return design.free_spares
    spares = {name for name in design.components if SPARE.match(name)}
    outputs = {}
    for name in spares:
        macro = library.macro(design.components[name].master)
        outputs[name] = {pin for pin, (direction, _) in macro.pins.items() if direction == "OUTPUT"}
    driven = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if instance in spares and pin in outputs[instance]:
                driven.setdefault(instance, []).append(net)
    taken = {name for name in driven if not TIE.match(design.components[name].master)}
    for name, nets in driven.items():
        if name in taken:
            continue
        loads = [instance for net in nets for instance, _ in design.nets[net] if instance != name]
        if any(instance == "PIN" or instance not in spares or instance in taken for instance in loads):
            taken.add(name)
    design.free_spares = spares - taken
    design.taken_spares = taken
    return design.free_spares


def standard_cells(design, library):
    """Placed core cells, fill and decap aside (both are CORE SPACER in the kit)."""
    cells = []
    for component in design.components.values():
        macro = library.macro(component.master)
        if macro.cls.startswith("CORE") and macro.cls != "CORE SPACER":
            cells.append((component, macro))
    return cells


def cell_area(design, library, spares=False):
    """Area of the function's cells, or of the free spare cells alone."""
    free = free_spares(design, library)
    return sum(macro.width * macro.height for component, macro in standard_cells(design, library)
               if (component.name in free) == spares)


def check_placed(report, design):
    unplaced = [c.name for c in design.components.values() if c.status not in ("PLACED", "FIXED", "COVER")]
    report.item("placement: every instance placed", not unplaced,
                f"{len(unplaced)} unplaced" + (f", first {unplaced[0]}" if unplaced else ""))


def utilization(level, design, library, tile_design):
    """Utilization of the function's cells, and with the spare cells, over the core."""
    core = design.core(library)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    own = cell_area(design, library)
    spare = cell_area(design, library, spares=True)
    area = own
    detail = f"cells {own:.1f} um2"
    if level == "gvd_top":
        tiles = [c for c in design.components.values() if c.master == TILE_MASTER]
        srams = [c for c in design.components.values() if c.master == SRAM_MASTER]
        tile_area = cell_area(tile_design, library)
        spare += len(tiles) * cell_area(tile_design, library, spares=True)
        sram = library.macro(SRAM_MASTER)
        sram_area = len(srams) * sram.width * sram.height
        area = own + len(tiles) * tile_area + sram_area
        detail = (f"top cells {own:.1f} + {len(tiles)} tiles x {tile_area:.1f} + {len(srams)} SRAMs "
                  f"{sram_area:.1f} = {area:.1f} um2")
    with_spares = (area + spare) / core_area
    return area / core_area, (f"{detail} over a core of {core_area:.1f} um2 "
                              f"({100 * with_spares:.1f}% with {spare:.1f} um2 of spare cells)")


def check_utilization(report, level, design, library, tile_design, final_path):
    """The target holds for the finished level, for which the flow sizes its core: the figure at
    placement, before the clock tree and repair, is given beside it."""
    target = TARGETS[level]["utilization"]
    placed, _ = utilization(level, design, library, tile_design)
    if not final_path:
        raise LayoutError("no final DEF given for the utilization")
    if not Path(final_path).is_file():
        report.item("utilization", False, f"{final_path} is not there, so the finished level cannot be measured "
                                          f"({100 * placed:.1f}% at placement)")
        return
    final = read_def(final_path)
    value, detail = utilization(level, final, library, tile_design)
    report.item("utilization", abs(value - target) <= UTILIZATION_TOLERANCE + 1e-9,
                f"{detail} is {100 * value:.1f}% after routing ({100 * placed:.1f}% at placement), "
                f"target {100 * target:.0f}% +/- {100 * UTILIZATION_TOLERANCE:.0f} points")


def check_spares(report, level, design, library):
    """Spare groups in every region that the settings name, about 1% of the own cells, and a spare flop
    near every register."""
    free = free_spares(design, library)
    groups = {}
    for name in free:
        match = SPARE.match(name)
        groups.setdefault((match.group(1), int(match.group(2))), []).append(design.components[name])
    own = cell_area(design, library)
    spare = cell_area(design, library, spares=True)
    share = spare / own if own else 0.0
    regions = sorted({region for region, _ in groups})
    cells = sum(len(members) for members in groups.values())
    taken = f", {len(design.taken_spares)} taken by an ECO" if design.taken_spares else ""
    report.item("spares: share of cell area", SPARE_SHARE[0] <= share <= SPARE_SHARE[1],
                f"{cells} free spare cells in {len(groups)} groups ({', '.join(regions) or 'no region'}){taken}, "
                f"{spare:.1f} um2, {100 * share:.2f}% of {own:.1f} um2, "
                f"bounds {100 * SPARE_SHARE[0]:.1f} to {100 * SPARE_SHARE[1]:.1f}%")

    spare_flops = [c for members in groups.values() for c in members if FLOP.match(c.master)]
    registers = [c for name, c in design.components.items() if FLOP.match(c.master) and name not in free]
    if not spare_flops or not registers:
        report.item("spares: reach of every register", False,
                    f"{len(spare_flops)} spare flops, {len(registers)} registers")
        return
    def center(component):
        x0, y0, x1, y1 = design.cell_rect(component, library)
        return (x0 + x1) / 2, (y0 + y1) / 2

    points = [center(c) for c in spare_flops]
    farthest, where = 0.0, None
    for register in registers:
        x, y = center(register)
        distance = min(abs(x - px) + abs(y - py) for px, py in points)
        if distance > farthest:
            farthest, where = distance, register.name
    reach = SPARE_REACH[level]
    report.item("spares: reach of every register", farthest <= reach,
                f"farthest register {where} is {farthest:.1f} um from a spare flop (Manhattan), limit {reach:.0f} um, "
                f"{len(registers)} registers, {len(spare_flops)} spare flops")


# PINS AND LAYERS

def pin_box(pin):
    rects = [rect for _, rect in pin.shapes]
    return (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))


def pin_edges(pin, die):
    box = pin_box(pin)
    edges = set()
    if box[0] <= die[0] + EPSILON:
        edges.add("west")
    if box[2] >= die[2] - EPSILON:
        edges.add("east")
    if box[1] <= die[1] + EPSILON:
        edges.add("south")
    if box[3] >= die[3] - EPSILON:
        edges.add("north")
    return edges


def signal_pins(design):
    return [pin for pin in design.pins.values() if pin.use not in ("POWER", "GROUND")]


def check_pin_layers(report, level, design):
    target = TARGETS[level]
    unplaced = [pin.name for pin in design.pins.values() if not pin.placed or not pin.shapes]
    report.item("pins: placed", not unplaced, f"{len(unplaced)} pins without a placed shape"
                + (f", first {unplaced[0]}" if unplaced else ""))
    high = [(pin.name, layer) for pin in signal_pins(design) for layer, _ in pin.shapes
            if rank(layer) > rank(target["signal_top"])]
    report.item("layers: signal pins", not high, f"{len(high)} signal pin shapes above {target['signal_top']}"
                + (f", first {high[0][0]} on {high[0][1]}" if high else ""))
    supply = [pin for pin in design.pins.values() if pin.use in ("POWER", "GROUND")]
    uses = {pin.use for pin in supply}
    report.item("supply: pins", uses == {"POWER", "GROUND"}, f"supply pins {', '.join(sorted(p.name for p in supply)) or 'none'}")
    layers = {layer for pin in supply for layer, _ in pin.shapes}
    if target["supply_pin"]:
        met = layers == {target["supply_pin"]}
        limit = f"all on {target['supply_pin']}"
    else:
        met = bool(layers) and all(rank(layer) <= rank(target["supply_top"]) for layer in layers)
        limit = f"up to {target['supply_top']}"
    report.item("layers: supply pins", met, f"on {', '.join(sorted(layers)) or 'no layer'}, {limit}")
    wires = set()
    for net, used in design.special_layers.items():
        wires |= used
    met = bool(wires) and all(rank(layer) <= rank(target["supply_top"]) for layer in wires)
    top = max(wires, key=rank) if wires else "none"
    report.item("layers: supply grid", met, f"supply wires up to {top}, limit {target['supply_top']}")


def check_tile_pins(report, design):
    stray = [pin.name for pin in signal_pins(design) if pin.shapes and "south" not in pin_edges(pin, design.die)]
    report.item("pins: tile south edge", not stray, f"{len(stray)} signal pins off the south edge"
                + (f", first {stray[0]}" if stray else ""))


def port_of(name):
    """The port (0 to 7) that a west or east pin serves, from its bit."""
    base, bit = bus_index(name)
    widths = {"smp_data": 32, "dec_symbol": 12, "dat_data": 64}
    if base in widths:
        return bit // widths[base]
    if base in ("smp_valid", "dec_valid", "dat_valid", "dat_ready"):
        return bit
    return None


TOP_EDGES = [
    (re.compile(r"^(smp|dec)_"), "west"),
    (re.compile(r"^dat_"), "east"),
    (re.compile(r"^(cfg_|clk_fabric$|rst_fabric_n$)"), "north"),
    (re.compile(r"^(rst_core_n$|scan_)"), "south"),
]


def check_top_pins(report, design):
    die = design.die
    width = die[2] - die[0]
    height = die[3] - die[1]
    wrong = []
    for pin in signal_pins(design):
        if not pin.shapes or pin.name == "clk_core":
            continue
        edges = pin_edges(pin, die)
        for pattern, edge in TOP_EDGES:
            if pattern.match(pin.name):
                if edge not in edges:
                    wrong.append(f"{pin.name} on {'/'.join(sorted(edges)) or 'no edge'}, not {edge}")
                break
        else:
            wrong.append(f"{pin.name} has no planned edge")
    report.item("pins: top edges", not wrong, f"{len(wrong)} pins off their edge" + (f", first {wrong[0]}" if wrong else ""))

    clock = design.pins.get("clk_core")
    if clock is None or not clock.shapes:
        report.item("pins: clk_core at the south-west corner", False, "no placed clk_core pin")
    else:
        box = pin_box(clock)
        reach = max(box[0] - die[0], box[1] - die[1])
        edges = pin_edges(clock, die) & {"south", "west"}
        report.item("pins: clk_core at the south-west corner", bool(edges) and reach <= CORNER_REACH,
                    f"on the {'/'.join(sorted(edges)) or 'no'} edge, {reach:.1f} um from the corner, limit {CORNER_REACH} um")

    ends = []
    for name, half, side in (("rst_core_n", "west", "south"), ("clk_fabric", "east", "north"),
                             ("rst_fabric_n", "east", "north")):
        pin = design.pins.get(name)
        if pin is None or not pin.shapes:
            ends.append(f"{name} not placed")
            continue
        box = pin_box(pin)
        middle = (box[0] + box[2]) / 2
        if (half == "west") != (middle < die[0] + width / 2):
            ends.append(f"{name} not at the {half} end of the {side} edge")
    report.item("pins: reset and fabric clock ends", not ends, "; ".join(ends) or
                "rst_core_n at the west end of the south edge, clk_fabric and rst_fabric_n at the east end of the north edge")

    halves = []
    for pin in signal_pins(design):
        port = port_of(pin.name)
        if port is None or not pin.shapes:
            continue
        box = pin_box(pin)
        north = (box[1] + box[3]) / 2 > die[1] + height / 2
        if north != (port >= 4):
            halves.append(f"{pin.name} (port {port}) in the {'northern' if north else 'southern'} half")
    report.item("pins: ports 0 to 3 south, 4 to 7 north", not halves,
                f"{len(halves)} west or east pins in the wrong half" + (f", first {halves[0]}" if halves else ""))


# TOP MACROS, OUTLINE AND KEEP-OUTS

def rect_of(design, library, name):
    return design.cell_rect(design.components[name], library)


def check_top_outline(report, design):
    die = design.die
    width = die[2] - die[0]
    height = die[3] - die[1]
    aspect = width / height
    report.item("outline: aspect", width > height and abs(aspect - TOP_ASPECT) <= ASPECT_TOLERANCE,
                f"die {width:.2f} x {height:.2f} um, {aspect:.3f}:1, target {TOP_ASPECT}:1 wider than tall "
                f"+/- {ASPECT_TOLERANCE}")


def check_tiles(report, design, library):
    tiles = {c.name: c for c in design.components.values() if c.master == TILE_MASTER}
    expected = SOUTH_TILES + NORTH_TILES
    missing = [name for name in expected if name not in tiles]
    extra = sorted(set(tiles) - set(expected))
    report.item("macros: tiles", not missing and not extra,
                f"{len(tiles)} tiles" + (f", missing {missing}" if missing else "") + (f", unexpected {extra}" if extra else ""))
    if missing:
        return None
    wrong = [f"{name} {tiles[name].orient}" for name in SOUTH_TILES if tiles[name].orient != "N"]
    wrong += [f"{name} {tiles[name].orient}" for name in NORTH_TILES if tiles[name].orient != "FS"]
    report.item("macros: tile orientation", not wrong,
                "south row R0 (N), north row MX (FS)" + (f"; wrong: {', '.join(wrong)}" if wrong else ""))

    boxes = {name: rect_of(design, library, name) for name in expected}
    order = []
    for row in (SOUTH_TILES, NORTH_TILES):
        for west, east in zip(row, row[1:]):
            if boxes[east][0] < boxes[west][2] - EPSILON:
                order.append(f"{east} not east of {west}")
    for south, north in zip(SOUTH_TILES, NORTH_TILES):
        if boxes[north][1] < boxes[south][3] - EPSILON:
            order.append(f"{north} not north of {south}")
    report.item("macros: tile rows", not order, "; ".join(order) or "tiles 0 to 3 south, 4 to 7 north, west to east")

    gaps = {}
    for row in (SOUTH_TILES, NORTH_TILES):
        for west, east in zip(row, row[1:]):
            low = max(boxes[west][1], boxes[east][1])
            high = min(boxes[west][3], boxes[east][3])
            gaps[f"{west}-{east}"] = (boxes[west][2], low, boxes[east][0], high)
    south_top = max(boxes[name][3] for name in SOUTH_TILES)
    north_bottom = min(boxes[name][1] for name in NORTH_TILES)
    west = min(boxes[name][0] for name in expected)
    east = max(boxes[name][2] for name in expected)
    gaps["rows"] = (west, south_top, east, north_bottom)
    widths = {name: max(rect[2] - rect[0], 0.0) if name != "rows" else max(rect[3] - rect[1], 0.0)
              for name, rect in gaps.items()}
    wide = [f"{name} {width:.2f} um" for name, width in widths.items() if width > CHANNEL_MAX + EPSILON]
    report.item("outline: channels between tiles", not wide,
                f"widest {max(widths.values()):.2f} um, limit {CHANNEL_MAX} um" + (f"; over: {', '.join(wide)}" if wide else ""))
    return gaps


def check_keepouts(report, design, library, gaps):
    cells = standard_cells(design, library)
    taps = [(c, m) for c, m in cells if m.cls == "CORE WELLTAP"]
    stray = []
    for name, gap in gaps.items():
        if gap[2] - gap[0] <= EPSILON or gap[3] - gap[1] <= EPSILON:
            continue
        tapped_rows = {round(c.y, 3) for c, m in taps if overlap(design.cell_rect(c, library), gap)}
        for component, macro in cells:
            if macro.cls == "CORE WELLTAP":
                continue
            if overlap(design.cell_rect(component, library), gap) and round(component.y, 3) not in tapped_rows:
                stray.append(f"{component.name} in gap {name}")
    report.item("keep-outs: gaps between tiles", not stray,
                f"{len(stray)} cells in untapped rows of the gaps" + (f", first {stray[0]}" if stray else ""))

    blocked = [design.cell_rect(c, library) for c in design.components.values()
               if c.master in (TILE_MASTER, SRAM_MASTER)]
    under = [component.name for component, _ in cells
             if any(overlap(design.cell_rect(component, library), box) for box in blocked)]
    report.item("keep-outs: no cell over a macro", not under,
                f"{len(under)} cells overlap a tile or an SRAM" + (f", first {under[0]}" if under else ""))


def covered_fraction(rects, width, height):
    """Share of a macro's area covered by the union of rectangles, swept between their edges."""
    xs = sorted({0.0, width} | {min(max(r[0], 0), width) for r in rects} | {min(max(r[2], 0), width) for r in rects})
    covered = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((max(r[1], 0), min(r[3], height)) for r in rects if r[0] <= left + EPSILON and r[2] >= right - EPSILON)
        top = 0.0
        length = 0.0
        for low, high in spans:
            low = max(low, top)
            if high > low:
                length += high - low
                top = high
        covered += (right - left) * length
    return covered / (width * height)


def check_srams(report, design, library):
    srams = [c for c in design.components.values() if c.master == SRAM_MASTER]
    if len(srams) != 8:
        report.item("macros: SRAMs", False, f"{len(srams)} {SRAM_MASTER} instances, 8 planned")
        return
    column = max(c.x for c in srams) - min(c.x for c in srams) < EPSILON
    report.item("macros: SRAM column", column, "one column of eight" if column else "the SRAMs do not form one column")
    wrong = [f"{c.name} {c.orient}" for c in srams if c.orient != "N"]
    report.item("macros: SRAM orientation", not wrong,
                "R0 (N), pins facing the tiles" + (f"; wrong: {', '.join(wrong)}" if wrong else ""))

    macro = library.macro(SRAM_MASTER)
    short = []
    for layer in BLOCKED_OVER_SRAM:
        rects = [rect for name, rect in macro.obstructions if name == layer]
        fraction = covered_fraction(rects, macro.width, macro.height)
        for component in srams:
            box = design.cell_rect(component, library)
            extra = [(r[0] - box[0], r[1] - box[1], r[2] - box[0], r[3] - box[1])
                     for kind, r in design.blockages if kind == layer and overlap(r, box)]
            if extra:
                fraction = max(fraction, covered_fraction(rects + extra, box[2] - box[0], box[3] - box[1]))
            if fraction < 0.95:
                short.append(f"{component.name} {layer} {100 * fraction:.0f}%")
    report.item("keep-outs: M1 to M4 blocked over the SRAMs", not short,
                "at least 95% of each SRAM blocked on M1 to M4 by its LEF or the floorplan"
                + (f"; short: {', '.join(short[:4])}" if short else ""))


# SCAN CHAINS

def first_stages(rtl_files):
    """Instance names of synchronizer wrappers in the RTL, with the register of their first stage."""
    texts = {}
    for path in rtl_files:
        if not Path(path).is_file():
            raise LayoutError(f"{path}: RTL file not found")
        texts[path] = Path(path).read_text()
    found = []
    for module, register in SYNCHRONIZERS.items():
        body = [text for text in texts.values() if re.search(rf"\bmodule\s+{module}\b", text)]
        pattern = re.compile(rf"^\s*{module}\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(", re.M)
        names = [name for text in texts.values() for name in pattern.findall(text)]
        if names and not (body and re.search(rf"\b{register}\b", body[0])):
            raise LayoutError(f"module {module} is instantiated but its first stage '{register}' is not found")
        found += [(name, register) for name in names]
    return found


class ChainWalker:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.domains = {}

    def is_scan_flop(self, instance):
        return bool(SCAN_FLOP.match(self.netlist.master(instance).name))

    def terminals(self, net, seen=None):
        """Scan inputs, scan_out ports and macro scan inputs reached from a net through buffers."""
        seen = seen if seen is not None else set()
        if net in seen:
            return []
        seen.add(net)
        found = []
        for instance, pin in self.netlist.loads.get(net, []):
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                continue
            macro = self.netlist.master(instance)
            if SCAN_FLOP.match(macro.name) and pin == "SI":
                found.append((instance, pin))
            elif macro.cls.startswith("BLOCK") and pin.startswith("scan_in"):
                found.append((instance, pin))
            elif self.netlist.is_buffer(instance):
                output = [p for p, (direction, _) in macro.pins.items() if direction == "OUTPUT"]
                out_net = self.netlist.net_of.get((instance, output[0])) if output else None
                if out_net:
                    found += self.terminals(out_net, seen)
        return found

    def clock_domain(self, instance):
        net = self.netlist.net_of.get((instance, "CLK"))
        path = []
        while True:
            if net is None:
                return None
            if net in self.domains:
                domain = self.domains[net]
                break
            path.append(net)
            driver = self.netlist.driver.get(net)
            if driver is None:
                domain = None
                break
            source, pin = driver
            if source == "PIN":
                domain = pin
                break
            master = self.netlist.master(source).name
            if CLOCK_GATE.match(master):
                net = self.netlist.net_of.get((source, "CLK"))
            elif self.netlist.is_buffer(source):
                net = self.netlist.net_of.get((source, "A"))
            else:
                domain = f"logic ({source})"
                break
        for step in path:
            self.domains[step] = domain
        return domain

    def walk(self, start_net, start_name):
        """Follow a chain from a net; returns (flops, end terminal, fault)."""
        flops = []
        net = start_net
        visited = set()
        while True:
            ends = self.terminals(net)
            if len(ends) != 1:
                where = flops[-1] if flops else start_name
                return flops, None, f"{len(ends)} scan successors after {where}"
            instance, pin = ends[0]
            if instance == "PIN" or pin != "SI":
                return flops, ends[0], None
            if instance in visited:
                return flops, None, f"loop at {instance}"
            visited.add(instance)
            flops.append(instance)
            net = self.netlist.net_of.get((instance, "QN"))
            if net is None:
                return flops, None, f"{instance} drives nothing"


def check_chain_set(report, walker, design, label, chains, synchronizers):
    """Own chains: scan_in[i] through flops to scan_out[i], each in one clock domain."""
    all_flops = set()
    faults = []
    domains = {}
    endings = []
    for index in chains:
        port = f"scan_in[{index}]"
        if port not in design.pins:
            faults.append(f"no port {port}")
            continue
        net = walker.netlist.net_of.get(("PIN", port))
        flops, end, fault = walker.walk(net, port) if net else ([], None, f"{port} drives nothing")
        if fault:
            faults.append(f"chain {index}: {fault}")
        elif end != ("PIN", f"scan_out[{index}]"):
            faults.append(f"chain {index} ends at {end[0]} {end[1]}, not scan_out[{index}]")
        if not flops:
            faults.append(f"chain {index} holds no flop")
        twice = all_flops & set(flops)
        if twice:
            faults.append(f"chain {index} shares {len(twice)} flops with another chain")
        all_flops |= set(flops)
        domains[index] = {walker.clock_domain(flop) for flop in flops}
        if flops and any(re.search(rf"(^|\.){re.escape(inst)}\.{reg}(\[|\$|$)", flops[-1]) for inst, reg in synchronizers):
            endings.append(f"chain {index} ends on {flops[-1]}")
    report.item(f"scan: {label} chains", not faults,
                f"{len(chains)} chains from scan_in to scan_out" + (f"; {'; '.join(faults[:4])}" if faults else ""))

    free = free_spares(design, walker.library)
    scan_flops = {name for name, c in design.components.items() if SCAN_FLOP.match(c.master) and name not in free}
    off = sorted(scan_flops - all_flops)
    report.item(f"scan: every {label} scan flop on a chain", not off,
                f"{len(all_flops)} of {len(scan_flops)} scan flops on chains" + (f", first off: {off[0]}" if off else ""))
    mixed = [f"chain {index}: {', '.join(sorted(str(d) for d in found))}" for index, found in domains.items() if len(found) != 1]
    named = {index: next(iter(found)) for index, found in domains.items() if len(found) == 1}
    report.item(f"scan: one clock domain a {label} chain", not mixed and all(d and not d.startswith("logic") for d in named.values()),
                "; ".join(mixed) or ", ".join(f"{index}: {domain}" for index, domain in named.items()))
    report.item(f"scan: no {label} chain ends on a synchronizer's first stage", not endings,
                "; ".join(endings) or f"{len(synchronizers)} synchronizer instances in the RTL")
    return all_flops


def check_tile_chains_at_top(report, walker, design):
    faults = []
    for tile in range(8):
        instance = f"u_tile{tile}"
        if instance not in design.components:
            faults.append(f"no {instance}")
            continue
        for chain in range(8):
            port = 8 * tile + chain
            net = walker.netlist.net_of.get(("PIN", f"scan_in[{port}]"))
            ends = walker.terminals(net) if net else []
            if ends != [(instance, f"scan_in[{chain}]")]:
                faults.append(f"scan_in[{port}] reaches {ends or 'nothing'}, not {instance} scan_in[{chain}]")
            net = walker.netlist.net_of.get((instance, f"scan_out[{chain}]"))
            ends = walker.terminals(net) if net else []
            if ends != [("PIN", f"scan_out[{port}]")]:
                faults.append(f"{instance} scan_out[{chain}] reaches {ends or 'nothing'}, not scan_out[{port}]")
    report.item("scan: tile chains at the top", not faults,
                "scan_in/out[8t+c] reach chain c of u_tile<t>" + (f"; {len(faults)} faults, first {faults[0]}" if faults else ""))


# MAIN

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_path", required=True, help="the level's placed DEF")
    parser.add_argument("--settings", required=True, help="the level's flow settings")
    sources = parser.add_mutually_exclusive_group(required=True)
    sources.add_argument("--design", help="the level's sign-off design description (RTL list)")
    sources.add_argument("--rtl", nargs="+", help="the level's RTL files, in place of a design description")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--final-def", required=True, help="the level's routed DEF, for the utilization")
    parser.add_argument("--tile-def", help="the hardened tile's DEF, whose cells count at the top")
    args = parser.parse_args()

    report = Report(args.level)
    if not Path(args.def_path).is_file():
        print(f"floorplan check of {args.level} could not run: {args.def_path} is not there, so the level is not placed yet")
        return 2
    try:
        values = read_settings(args.settings)
        library = read_lef(args.lef)
        design = read_def(args.def_path)
        if design.name != args.level:
            raise LayoutError(f"{args.def_path} holds design {design.name}, not {args.level}")
        tile_design = None
        if args.level == "gvd_top":
            if not args.tile_def:
                raise LayoutError("the top needs --tile-def")
            tile_design = read_def(args.tile_def)
        rtl = args.rtl or json.loads(Path(args.design).read_text())["files"]
        synchronizers = first_stages(rtl)

        check_settings(report, args.level, values, args.settings)
        check_placed(report, design)
        check_utilization(report, args.level, design, library, tile_design, args.final_def)
        check_spares(report, args.level, design, library)
        check_pin_layers(report, args.level, design)
        netlist = Netlist(design, library)
        walker = ChainWalker(netlist, library)
        if args.level == "gvd_tile":
            height = design.die[3] - design.die[1]
            pairs = height / ROW_PAIR
            report.item("outline: tile height", abs(pairs - round(pairs)) < 1e-3,
                        f"{height:.3f} um is {pairs:.2f} double rows of {ROW_PAIR} um")
            check_tile_pins(report, design)
            check_chain_set(report, walker, design, "tile", range(8), synchronizers)
        else:
            if not synchronizers:
                raise LayoutError("the top's RTL holds no synchronizer wrapper, so its names are not understood")
            found = [name for name in design.components
                     if any(re.search(rf"(^|\.){re.escape(inst)}\.{reg}(\[|\$|$)", name) for inst, reg in synchronizers)]
            if not found:
                raise LayoutError("no placed flop carries the name of a synchronizer's first stage")
            check_top_outline(report, design)
            check_top_pins(report, design)
            gaps = check_tiles(report, design, library)
            if gaps:
                check_keepouts(report, design, library, gaps)
            check_srams(report, design, library)
            check_chain_set(report, walker, design, "top", range(64, 72), synchronizers)
            check_tile_chains_at_top(report, walker, design)
    except (LayoutError, SettingsError, KeyError, ValueError, IndexError, OSError) as error:
        print(f"floorplan check of {args.level} could not run: {error}")
        return 2
    return report.close()


if __name__ == "__main__":
    sys.exit(main())
