"""Cells and area of a flat netlist by unit, each logic cell charged to the units whose registers it feeds."""
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "SN", "CON", "GCLK"}
REGISTER_PREFIXES = ("DFF", "SDF", "ICG")


def read_areas(cells_report):
    areas = {}
    for line in open(cells_report):
        match = re.match(r"\s+(\d+)\s+([\d.]+)\s+(\S+ASAP7\S*)\s*$", line)
        if match:
            count, area, cell = match.groups()
            areas[cell] = float(area) / int(count)
    return areas


def read_netlist(path):
    text = open(path).read()
    cells = []
    for match in re.finditer(r"^\s*(\w+ASAP7\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", body, re.S))
        cells.append((cell, name.lstrip("\\"), pins))
    outputs = set()
    for match in re.finditer(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(.*?);", text, re.M):
        outputs.update(word.strip() for word in match.group(1).split(","))
    return cells, outputs


def unit_of(name, depth):
    parts = re.sub(r"\$.*$", "", name).split(".")
    parts = [re.sub(r"\[\d+\]$", "", part) for part in parts]
    if len(parts) == 1:
        return "tile." + parts[0] if depth > 1 else "tile"
    return ".".join(parts[:depth])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("cells_report", help="the synthesis cell listing, for the area of each cell")
    parser.add_argument("--depth", type=int, default=1, help="levels of the register names that make a unit")
    parser.add_argument("--power", help="power by instance (tab-separated: instance, cell, internal, switching, "
                        "leakage, total in W), summed by unit")
    args = parser.parse_args()

    areas = read_areas(args.cells_report)
    cells, outputs = read_netlist(args.netlist)
    driver = {}
    for index, (cell, name, pins) in enumerate(cells):
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = index

    # Units reached by each cell, walking back from every register and output port
    reached = collections.defaultdict(set)
    for index, (cell, name, pins) in enumerate(cells):
        if not cell.startswith(REGISTER_PREFIXES):
            continue
        unit = unit_of(name, args.depth)
        reached[index].add(unit)
        stack = [net for pin, net in pins.items() if pin not in OUTPUT_PINS and pin != "CLK"]
        seen = set()
        while stack:
            net = stack.pop()
            source = driver.get(net)
            if source is None or source in seen or cells[source][0].startswith(REGISTER_PREFIXES):
                continue
            seen.add(source)
            reached[source].add(unit)
            stack.extend(n for p, n in cells[source][2].items() if p not in OUTPUT_PINS)

    power_of = {}
    if args.power:
        for line in open(args.power):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "instance":
                continue
            power_of[fields[0]] = float(fields[5]) * 1e3
    clock_nets = {pins["CLK"] for cell, name, pins in cells if "CLK" in pins}

    count = collections.Counter()
    area = collections.Counter()
    power = collections.Counter()
    registers = collections.Counter()
    for index, (cell, name, pins) in enumerate(cells):
        if cell.startswith(("ICG", "BUF", "INV")) and any(net in clock_nets for pin, net in pins.items()
                                                            if pin in OUTPUT_PINS):
            units = {"clock tree"}
        else:
            units = reached.get(index) or {"unreached (ports, spares)"}
        for unit in units:
            count[unit] += 1 / len(units)
            area[unit] += areas.get(cell, 0.0) / len(units)
            power[unit] += power_of.get(name, 0.0) / len(units)
        if cell.startswith(("DFF", "SDF")):
            registers[unit_of(name, args.depth)] += 1
    print(f"{'unit':40s} {'cells':>8s} {'area':>9s} {'registers':>9s} {'mW':>8s}")
    for unit, value in count.most_common():
        print(f"{unit:40s} {value:8.0f} {area[unit]:9.1f} {registers[unit]:9d} {power[unit]:8.2f}")
    print(f"{'total':40s} {sum(count.values()):8.0f} {sum(area.values()):9.1f} {sum(registers.values()):9d} "
          f"{sum(power.values()):8.2f}")
    if args.power:
        print(f"instances with power but not in the netlist: {len(set(power_of) - {name for _, name, _ in cells})}")


if __name__ == "__main__":
    sys.exit(main())
