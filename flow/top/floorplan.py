#!/usr/bin/env python3
"""Size the top around its two rows of tiles and its SRAM columns, and place its pins by edge."""
import json
import math
import re
import sys

# West edge, south to north: each port's samples and decisions, in the order of the tiles they feed.
WEST_GROUP = ["smp_valid", "smp_data", "dec_valid", "dec_symbol"]
SMP_WIDTH = {"smp_data": 32, "dec_symbol": 12}
# East edge: each port's decoded stream, beside its SRAM or over a span fixed by the settings.
EAST_GROUP = ["dat_valid", "dat_data", "dat_ready"]
DAT_WIDTH = {"dat_data": 64}
# North edge, west to east: configuration, then the fabric reset and clock at the east end.
NORTH_ORDER = ["cfg_in_valid", "cfg_in_data", "cfg_in_ready", "cfg_out_valid", "cfg_out_data",
               "cfg_out_ready", "rst_fabric_n", "clk_fabric"]
# South edge, west to east: the core clock at the corner, its reset, then scan.
SOUTH_HEAD = ["clk_core", "rst_core_n", "scan_en"]

CORNER_KEEPOUT = 1.0  # um from each die corner
GROUP_GAP_TRACKS = 6


def snap(value, grid):
    return round(value / grid) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def split_port(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, 0


def size_top(figures, report):
    settings = figures["settings"]
    tile = figures["tile"]
    sram = figures["sram"]
    margins = settings["core_margins"]
    x_grid = figures["x_grid"]
    y_grid = 2 * figures["site"]["height"]
    sram_y_grid = figures["sram_y_grid"]

    # Counted area: the top's cells grown by scan and repair, every tile's cells and the SRAMs.
    scan_delta = sum(f["count"] * (f["scan_area"] - f["area"]) for f in figures["flops"])
    top_area = (figures["cell_area"] + scan_delta) * settings["growth"]
    tile_area = tile["count"] * tile["cell_area"]
    sram_area = sram["count"] * sram["width"] * sram["height"]
    counted = top_area + tile_area + sram_area
    report.append(f"top netlist cells        {figures['cell_area']:10.1f} um2 ({figures['cell_count']} cells)")
    report.append(f"scan flops added         {scan_delta:10.1f} um2")
    report.append(f"top after growth x{settings['growth']:.2f}  {top_area:10.1f} um2")
    report.append(f"tile cells               {tile_area:10.1f} um2 ({tile['count']} x {tile['cell_area']:.1f})")
    report.append(f"SRAMs                    {sram_area:10.1f} um2 ({sram['count']} x {sram['width']} x {sram['height']})")

    # Tile array and the east strip are fixed by the macros.
    columns, rows = settings["columns"], settings["rows"]
    array_w = columns * tile["width"] + (columns - 1) * settings["column_gap"]
    array_h = rows * tile["height"] + (rows - 1) * settings["row_gap"]
    sram_columns = settings["sram_columns"]
    east_w = settings["sram_gap"] + sram_columns * sram["width"] + (sram_columns - 1) * settings["sram_channel"]

    # The west strip holds the feeders at the strip's local density.
    feeder_share = figures["feeder_flops"] / max(figures["flop_count"], 1)
    feeder_area = top_area * feeder_share

    mx = margins["left"] + margins["right"]
    my = margins["bottom"] + margins["top"]
    aspect = settings["aspect"]

    # Core at the target utilization and the outline's aspect; then grown until the strips fit.
    core_height = 0.0
    target_area = counted / settings["utilization"]
    fixed = "outline_height" in settings
    # (aspect (h + my) - mx) h = target_area
    qa, qb, qc = aspect, aspect * my - mx, -target_area
    core_height = (-qb + math.sqrt(qb * qb - 4 * qa * qc)) / (2 * qa)
    if fixed:
        core_height = settings["outline_height"] - my
    for _ in range(400):
        core_height = snap_up(core_height, y_grid)
        die_height = core_height + my
        die_width = settings["outline_width"] if fixed else snap(aspect * die_height, x_grid)
        core_width = die_width - mx
        west_w = core_width - array_w - east_w
        strip_h = (core_height - array_h) / 2
        west_need = feeder_area / (core_height * settings["feeder_density"])
        # Taps and endcaps stand only in the rows outside the macros, so their area is taken from the last
        # placed run.
        tap_area = settings["taps"]
        # A fixed outline is only checked: the floorplan check judges its utilization.
        if fixed:
            if west_w >= west_need and strip_h >= settings["strip_min"] - 1e-6:
                break
            sys.exit("floorplan: the fixed outline does not hold the tiles, the SRAMs and the strips")
        if (counted + tap_area) / (core_width * core_height) > settings["utilization"]:
            core_height += y_grid
            continue
        # The strips land on the row grid, so compare with a little slack for rounding.
        if west_w >= west_need and strip_h >= settings["strip_min"] - 1e-6:
            break
        core_height += y_grid
    else:
        sys.exit("floorplan: no outline fits the tiles, the SRAMs and the strips")

    # Strips from the measured sizes; the tile array is kept on the row and pin grids.
    south_h = snap((core_height - array_h) / 2, y_grid)
    core_x0, core_y0 = margins["left"], margins["bottom"]
    array_x0 = math.floor((core_x0 + west_w) / x_grid + 1e-9) * x_grid
    array_y0 = core_y0 + south_h
    counted += tap_area
    counted_util = counted / (core_width * core_height)
    report.append(f"taps and endcaps         {tap_area:10.1f} um2")
    report.append(f"die                      {die_width:.3f} x {die_height:.3f} um, aspect {die_width / die_height:.3f}")
    report.append(f"core                     {core_width:.3f} x {core_height:.3f} um = {core_width * core_height:.1f} um2")
    report.append(f"utilization (counted)    {counted_util:.3f} against {settings['utilization']:.2f}")
    report.append(f"west strip               {array_x0 - core_x0:.3f} um (feeders need {west_need:.1f} um at {settings['feeder_density']:.2f})")
    report.append(f"east strip               {core_x0 + core_width - (array_x0 + array_w):.3f} um")
    report.append(f"south strip              {south_h:.3f} um")
    report.append(f"north strip              {core_y0 + core_height - (array_y0 + array_h):.3f} um")
    report.append(f"tile array               {array_w:.3f} x {array_h:.3f} um at ({array_x0:.3f}, {array_y0:.3f})")

    places = []
    step_x = tile["width"] + settings["column_gap"]
    step_y = tile["height"] + settings["row_gap"]
    for name, port in sorted(tile["instances"].items(), key=lambda item: item[1]):
        row, column = divmod(port, columns)
        x = array_x0 + column * step_x
        y = array_y0 + row * step_y
        orient = "R0" if row == 0 else "MX"
        places.append((name, x, y, orient))
        report.append(f"tile  {name:28s} {orient:2s} at ({x:8.3f}, {y:8.3f})")

    # SRAMs stand in rows of sram_columns, port by port from the south, centred on the tile rows. With
    # one column its pins face the FIFO channel beside the tiles; with two, the west column is mirrored
    # so that the pins of both columns face the channel between them.
    # Their M4 pins must lie on M4 and M5 tracks in either orientation, so rows are a whole number of
    # track pitches apart, with at least the M4 spacing between their edge shapes, and each column's
    # pin edge sits on an M5 track.
    track = figures["sram_track"]
    sram_x0 = array_x0 + array_w + settings["sram_gap"]
    sram_step = snap_up(sram["height"] + settings["sram_row_gap"], track["pitch"])
    stack_h = sram["count"] // sram_columns * sram_step
    sram_y0 = snap(array_y0 + (array_h - stack_h) / 2, sram_y_grid)
    for name, port in sorted(sram["instances"].items(), key=lambda item: item[1]):
        row, column = divmod(port, sram_columns)
        orient = "MY" if sram_columns == 2 and column == 0 else "R0"
        x = sram_x0 + column * (sram["width"] + settings["sram_channel"])
        pin_edge = x + (sram["width"] - track["pin_width"] / 2 if orient == "MY" else track["pin_width"] / 2)
        x += snap_up(pin_edge - track["offset"], track["pitch"]) + track["offset"] - pin_edge
        y = sram_y0 + row * sram_step
        places.append((name, x, y, orient))
        report.append(f"sram  {name:28s} {orient:2s} at ({x:8.3f}, {y:8.3f})")

    # Each port's samples enter beside a band of the west strip, in tile order from the south.
    band_h = (array_h + settings["row_gap"]) / 2 / columns
    bands = []
    for port in range(rows * columns):
        row, slot = divmod(port, columns)
        low = array_y0 + row * (array_h + settings["row_gap"]) / 2 + slot * band_h
        bands.append([low, low + band_h])

    row_channel = [array_x0, array_y0 + tile["height"], array_x0 + array_w, array_y0 + tile["height"] + settings["row_gap"]]
    layout = {
        "row_channel": row_channel,
        "west_bands": bands,
        "die": [0.0, 0.0, die_width, die_height],
        "core": [core_x0, core_y0, core_x0 + core_width, core_y0 + core_height],
        "array": [array_x0, array_y0, array_x0 + array_w, array_y0 + array_h],
        "sram_stack": [sram_x0, sram_y0, sram_x0 + east_w - settings["sram_gap"], sram_y0 + stack_h],
        "tile_pitch": [step_x, step_y],
        "columns": columns,
        "sram_columns": sram_columns,
    }
    return layout, places


def place_pins(figures, report):
    layout = figures["layout"]
    die_w, die_h = layout["die"][2], layout["die"][3]
    ports = {p["name"] for p in figures["ports"]}
    bases = {}
    for name in ports:
        base, bit = split_port(name)
        bases.setdefault(base, []).append((bit, name))
    for base in bases:
        bases[base].sort()

    def bits(base, low=None, high=None):
        if base not in bases:
            sys.exit(f"floorplan: no port {base}")
        return [name for bit, name in bases[base] if low is None or low <= bit <= high]

    placed = {}

    def spread(names, edge, start, end, label):
        track = figures["tracks"]["vertical" if edge in ("north", "south") else "horizontal"]
        first = math.ceil((start - track["offset"]) / track["pitch"])
        last = math.floor((end - track["offset"]) / track["pitch"])
        count = len(names)
        step = (last - first) // max(count - 1, 1)
        if step < 2:
            sys.exit(f"floorplan: {label} does not fit on the {edge} edge")
        used = step * (count - 1)
        index = first + (last - first - used) // 2
        start_at = track["offset"] + index * track["pitch"]
        for name in names:
            placed[name] = (edge, track["offset"] + index * track["pitch"])
            index += step
        report.append(f"pins {label:22s} {count:4d} on {edge}, {step * track['pitch']:.3f} um apart "
                      f"from {start_at:.3f} to {start_at + used * track['pitch']:.3f}")

    # The tile array and the SRAM stack stand on the row and SRAM grids, not on the die's middle, so
    # each port's pins are also kept to the half of the die that its tile row is in.
    columns = layout["columns"]
    middle = die_h / 2

    def own_half(port, low, high):
        if port < columns:
            return low, min(high, middle - 0.25)
        return max(low, middle + 0.25), high

    # West: eight groups, each beside its feeder's band.
    for port, (low, high) in enumerate(layout["west_bands"]):
        names = []
        for base in WEST_GROUP:
            width = SMP_WIDTH.get(base, 1)
            names += bits(base, port * width, port * width + width - 1)
        spread(names, "west", *own_half(port, low + 0.5, high - 0.5), f"port {port} samples")

    # East: each port's stream beside its SRAM, or beside its half of the SRAM row where two share it.
    array = layout["array"]
    stack = layout["sram_stack"]
    ports_east = 2 * columns
    per_row = layout["sram_columns"]
    pins_low, pins_high = stack[1], stack[3]
    if "east_pins_low" in figures["settings"]:
        pins_low, pins_high = figures["settings"]["east_pins_low"], figures["settings"]["east_pins_high"]
    sram_row_h = (pins_high - pins_low) / (ports_east // per_row)
    for port in range(ports_east):
        row, column = divmod(port, per_row)
        low = pins_low + row * sram_row_h + column * sram_row_h / per_row
        names = []
        for base in EAST_GROUP:
            width = DAT_WIDTH.get(base, 1)
            names += bits(base, port * width, port * width + width - 1)
        spread(names, "east", *own_half(port, low + 0.25, low + sram_row_h / per_row - 0.25), f"port {port} stream")

    # North: configuration over the east strip and the last tile column, clocks at the east end.
    north = []
    for base in NORTH_ORDER:
        north += bits(base)
    north_start = array[2] - layout["tile_pitch"][0] / 2
    spread(north, "north", north_start, die_w - CORNER_KEEPOUT, "configuration")

    # South: clock at the west corner, reset, then each tile's chains below its column, and the top's own
    # chains at the east end beside the FIFOs and the handler.
    head = []
    for base in SOUTH_HEAD:
        head += bits(base)
    spread(head, "south", CORNER_KEEPOUT, CORNER_KEEPOUT + 2.0, "clock and reset")
    pitch = layout["tile_pitch"][0]
    for column in range(columns):
        names = []
        for tile in (column, column + columns):
            names += bits("scan_in", 8 * tile, 8 * tile + 7) + bits("scan_out", 8 * tile, 8 * tile + 7)
        x0 = array[0] + column * pitch
        spread(names, "south", x0 + 2.0, x0 + pitch - 2.0, f"scan tiles {column},{column + columns}")
    top_chains = bits("scan_in", 64, 71) + bits("scan_out", 64, 71)
    spread(top_chains, "south", array[2] + 1.0, die_w - CORNER_KEEPOUT, "scan top chains")

    missing = ports - set(placed)
    if missing:
        sys.exit(f"floorplan: ports without a place: {sorted(missing)[:10]}")

    layers = figures["settings"]["pin_layers"]
    lines = []
    for name, (edge, position) in sorted(placed.items(), key=lambda item: (item[1][0], item[1][1])):
        if edge in ("north", "south"):
            layer = layers["vertical"]
            size = figures["pin_size"]["vertical"]
            location = (position, die_h if edge == "north" else 0.0)
        else:
            layer = layers["horizontal"]
            size = figures["pin_size"]["horizontal"]
            location = (die_w if edge == "east" else 0.0, position)
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{location[0]:.3f} {location[1]:.3f}}} "
                     f"-pin_size {{{size[0]:.3f} {size[1]:.3f}}} -force_to_die_boundary")
    return lines


def bump_sites(figures, report):
    """Feed points of each rail: bumps on a staggered array, VDD and VSS alternating in every column."""
    settings = figures["settings"]
    die = figures["layout"]["die"]
    pitch = settings["bump_pitch"]
    pad = settings["bump_pad"]

    # Both rails together take every other site of a square array of half the pitch, centred on the die,
    # whose outer pads stay 1 um inside the edge. The array is not aligned to the strips: on the built
    # dies the first column of pads covers the east half of the feeders' strip, and the SRAM column lies
    # just east of the last column of pads, whose straps feed it. Along each column the rails alternate,
    # so every column carries both; each rail keeps one bump per pitch squared.
    def sites(length):
        count = int((length - pad - 2.0) // (pitch / 2)) + 1
        start = (length - (count - 1) * pitch / 2) / 2
        return [start + index * pitch / 2 for index in range(count)]

    columns, rows = sites(die[2]), sites(die[3])
    occupied = [(i, j) for i in range(len(columns)) for j in range(len(rows)) if (i + j) % 2 == 0]
    lines = []
    for net, parity in (("VDD", 0), ("VSS", 1)):
        straps = figures["straps"][net]
        if not straps:
            sys.exit(f"floorplan: no {settings['bump_layer']} straps of {net}")
        bumps = [(columns[i], rows[j]) for i, j in occupied if (i + j) // 2 % 2 == parity]
        points = []
        for x_bump, y_bump in bumps:
            # A bump lands on every strap of its rail under its pad, at the pad's centre and edges.
            under = [centre for centre in straps if abs(centre - x_bump) <= pad / 2]
            if not under:
                under = [min(straps, key=lambda centre: abs(centre - x_bump))]
            for x in under:
                reach = math.sqrt(max((pad / 2) ** 2 - (x - x_bump) ** 2, 0.0))
                for dy in sorted({-reach, 0.0, reach}):
                    points.append((x, y_bump + dy))
        report.append(f"bumps {net}: {len(bumps)} sites of a {len(columns)} x {len(rows)} array at {pitch / 2:.0f} um "
                      f"on {settings['bump_layer']}, {len(points)} feed points under {pad:.0f} um pads")
        items = ", ".join(f'["{settings["bump_layer"]}", {x:.3f}, {y:.3f}]' for x, y in points)
        lines.append(f"sources.{net} = [{items}]")
    return lines


def main():
    step, figures_path, plan_path, report_path = sys.argv[1:5]
    with open(figures_path) as handle:
        figures = json.load(handle)
    report = []
    with open(plan_path, "w") as handle:
        if step == "size":
            layout, places = size_top(figures, report)
            handle.write("set die_area {%.3f %.3f %.3f %.3f}\n" % tuple(layout["die"]))
            handle.write("set core_area {%.3f %.3f %.3f %.3f}\n" % tuple(layout["core"]))
            handle.write("set macro_places {\n")
            for name, x, y, orient in places:
                handle.write(f"    {{{name}}} {x:.3f} {y:.3f} {orient}\n")
            handle.write("}\n")
            handle.write("set tile_array {%.3f %.3f %.3f %.3f}\n" % tuple(layout["array"]))
            handle.write("set row_channel {%.3f %.3f %.3f %.3f}\n" % tuple(layout["row_channel"]))
            handle.write("set feeder_bands {%s}\n" % " ".join("{%.3f %.3f}" % tuple(band) for band in layout["west_bands"]))
            with open(figures_path.replace(".json", "_layout.json"), "w") as out:
                json.dump(layout, out)
        elif step == "pins":
            for line in place_pins(figures, report):
                handle.write(line + "\n")
        elif step == "bumps":
            for line in bump_sites(figures, report):
                handle.write(line + "\n")
        else:
            sys.exit(f"floorplan: unknown step {step}")
    with open(report_path, "a") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
