#!/usr/bin/env python3
"""Judge a level's flat timing: the ACS loop of each tile instance, clock insertion and skew, and the time that
each tile output needs outside the tile against its budget."""
import argparse
import json
import sys
from pathlib import Path

INSERTION_LIMIT = 650.0
HIERARCHY_SKEW_LIMIT = 120.0
TILE_SKEW_LIMIT = 60.0
SETUP_UNCERTAINTY = 27.0  # clk_core, as the constraints set it
TILE_INSTANCES = [f"u_tile{index}" for index in range(8)]
# scan_out is left out: it carries no data in the functional mode, and its budget stays apart from the
# data outputs'.
TILE_OUTPUTS = ["dec_valid", "dec_symbol", "dat_valid", "dat_byte", "cfg_rvalid", "cfg_rdata", "cfg_status"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["gvd_tile", "gvd_top"])
    parser.add_argument("figures")
    parser.add_argument("--output-budget", type=float, default=565.0,
                        help="time in ps that the tile leaves outside it for its data outputs")
    args = parser.parse_args()

    path = Path(args.figures)
    try:
        figures = json.loads(path.read_text())
        if figures["design"] != args.level:
            raise ValueError(f"{path} is of {figures['design']}, not {args.level}")
        loops = {loop["instance"]: loop for loop in figures["loops"]}
        clocks = figures["clocks"]
        expected = TILE_INSTANCES if args.level == "gvd_top" else [""]
        missing = [name or args.level for name in expected if name not in loops]
        if missing:
            raise ValueError(f"no ACS loop figure for {', '.join(missing)}")
        if not any(entry["clock"] == "clk_core" for entry in clocks):
            raise ValueError("no register on clk_core")
        outputs = {}
        if args.level == "gvd_top":
            outputs = {(entry["instance"], entry["bus"]): entry for entry in figures["outputs"]}
            missing = [f"{name} {bus}" for name in TILE_INSTANCES for bus in TILE_OUTPUTS if (name, bus) not in outputs]
            if missing:
                raise ValueError(f"no output figure for {', '.join(missing)}")
            period = figures["periods"]["clk_core"]
            arrival = {entry["group"]: entry["slow_mean_ps"] for entry in clocks if entry["clock"] == "clk_core"}
            missing = [name for name in TILE_INSTANCES if name not in arrival]
            if missing:
                raise ValueError(f"no clk_core register in {', '.join(missing)}")
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"flat timing check of {args.level} could not run: {error}")
        return 2

    items = []
    for name in expected:
        loop = loops[name]
        items.append((f"ACS loop {name or args.level}", loop["slack_ps"] >= 0,
                      f"{loop['slack_ps']:.1f} ps over {loop['registers']} loop registers, worst at {loop['endpoint']}"))
    items.append(("flat setup, register to register", figures["setup_slack_ps"] >= 0,
                  f"worst {figures['setup_slack_ps']:.1f} ps at the slow corner, at {figures['setup_endpoint']}"))
    items.append(("flat hold, register to register", figures["hold_slack_ps"] >= 0,
                  f"worst {figures['hold_slack_ps']:.1f} ps at the fast corner, at {figures['hold_endpoint']}"))

    for clock in sorted({entry["clock"] for entry in clocks}):
        groups = [entry for entry in clocks if entry["clock"] == clock]
        insertion = max(entry["slow_max_ps"] for entry in groups)
        items.append((f"{clock} insertion", insertion <= INSERTION_LIMIT,
                      f"{insertion:.1f} ps, late at the slow corner with the constraints' derates, limit {INSERTION_LIMIT:.0f} ps"))
        for corner in ("slow", "fast"):
            spread = max(e[f"{corner}_max_ps"] for e in groups) - min(e[f"{corner}_min_ps"] for e in groups)
            limit = HIERARCHY_SKEW_LIMIT if args.level == "gvd_top" else TILE_SKEW_LIMIT
            scope = "across the hierarchy" if args.level == "gvd_top" else "within the tile"
            items.append((f"{clock} skew {scope} ({corner})", spread <= limit,
                          f"{spread:.1f} ps over {sum(e['registers'] for e in groups)} registers, limit {limit:.0f} ps"))
        for entry in groups:
            if entry["group"] not in TILE_INSTANCES:
                continue
            for corner in ("slow", "fast"):
                spread = entry[f"{corner}_max_ps"] - entry[f"{corner}_min_ps"]
                items.append((f"{clock} skew within {entry['group']} ({corner})", spread <= TILE_SKEW_LIMIT,
                              f"{spread:.1f} ps over {entry['registers']} registers, limit {TILE_SKEW_LIMIT:.0f} ps"))

    # The tile's output is at its pin by the period plus the mean clock arrival at its registers, less the
    # uncertainty and the budget. What the top needs outside is counted back from the pin's required time.
    for name in (TILE_INSTANCES if args.level == "gvd_top" else []):
        for bus in TILE_OUTPUTS:
            entry = outputs[(name, bus)]
            label = f"tile output budget {name} {bus}"
            if not entry["pins"]:
                items.append((label, False, "no pin of the bus on the instance"))
            elif entry["unconstrained"]:
                items.append((label, False, f"{entry['unconstrained']} of {entry['pins']} pins on no constrained "
                                            f"setup path, first {entry['unconstrained_pin']}"))
            else:
                outside = period + arrival[name] - SETUP_UNCERTAINTY - entry["required_ps"]
                items.append((label, outside <= args.output_budget,
                              f"{outside:.1f} ps needed outside the tile over {entry['pins']} pins, worst at "
                              f"{entry['pin']}, budget {args.output_budget:.0f} ps"))

    missed = 0
    for name, met, detail in items:
        print(f"{'met   ' if met else 'MISSED'} {name}: {detail}")
        missed += not met
    print(f"flat timing check of {args.level}: {len(items) - missed} items met, {missed} missed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
