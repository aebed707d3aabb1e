#!/usr/bin/env python3
"""Judge the figures of a level's routed database in each mode, with the misses that signoff/pending lists."""
import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from pending import own_rows  # noqa: E402

FIELDS = ["design", "mode", "unmatched_count", "unmatched", "setup_check_clean", "unconstrained_listing",
          "unconstrained_count", "unconstrained",
          "macros", "macro_fault_count", "macro_faults", "unconnected_supply_count", "unconnected_supply",
          "routed_nets", "unrouted_count", "unrouted", "drc_markers", "extraction_error", "setup_slack_ps",
          "hold_slack_ps"]


class CannotRun(Exception):
    pass


def read_figures(path, level):
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"{path} not found: the report step did not finish")
    figures = json.loads(path.read_text())
    missing = [field for field in FIELDS if field not in figures]
    if missing:
        raise CannotRun(f"{path} lacks {', '.join(missing)}")
    if figures["design"] != level:
        raise CannotRun(f"{path} is of {figures['design']}, not {level}")
    if figures["routed_nets"] <= 0:
        raise CannotRun(f"{path}: no net of the database is routed")
    if figures["drc_markers"] < 0:
        raise CannotRun(f"{path}: the database holds no record of the router's checks")
    listing = Path(figures["unconstrained_listing"])
    if not listing.is_file():
        raise CannotRun(f"{listing} not found")
    listed = [line for line in listing.read_text().splitlines() if line.startswith((" ", "\t"))]
    if figures["setup_check_clean"] != 1 and not listed:
        raise CannotRun(f"the timer's setup check found faults, but {listing} names none")
    if len(listed) < figures["unconstrained_count"]:
        raise CannotRun(f"{figures['unconstrained_count']} unconstrained endpoints counted, {len(listed)} listed")
    return figures


def first(items):
    return f", first {items[0]}" if items else ""


def items_of(figures):
    mode = figures["mode"]
    # Spare flops have their clock tied low until a change takes them, so they are unclocked by design.
    # The figures hold only the first names, so the spare pins are counted in the full listing.
    listing = Path(figures["unconstrained_listing"]).read_text().splitlines()
    spares = [line.strip() for line in listing if line.startswith((" ", "\t")) and line.strip().startswith("spare_")]
    others = figures["unconstrained_count"] - len(spares)
    unconstrained = [name for name in figures["unconstrained"] if not name.startswith("spare_")]
    return [
        ("unmatched", figures["unmatched_count"] == 0,
         f"{mode}: {figures['unmatched_count']} queries of the constraints match nothing{first(figures['unmatched'])}"),
        ("unconstrained", others == 0,
         f"{mode}: {others} unconstrained endpoints or unclocked registers{first(unconstrained)}, "
         f"besides {len(spares)} pins of spare flops"),
        ("macros", figures["macro_fault_count"] == 0,
         f"{mode}: {figures['macros']} macros, {figures['macro_fault_count']} faults{first(figures['macro_faults'])}"),
        ("supply", figures["unconnected_supply_count"] == 0,
         f"{mode}: {figures['unconnected_supply_count']} supply pins unconnected{first(figures['unconnected_supply'])}"),
        ("unrouted", figures["unrouted_count"] == 0,
         f"{mode}: {figures['routed_nets']} nets routed, {figures['unrouted_count']} unrouted{first(figures['unrouted'])}"),
        ("drc", figures["drc_markers"] == 0, f"{mode}: {figures['drc_markers']} router DRC violations"),
        slack_item("setup", figures["setup_slack_ps"], mode, "setup", "slow", figures["extraction_error"]),
        slack_item("hold", figures["hold_slack_ps"], mode, "hold", "fast", figures["extraction_error"]),
    ]


def slack_item(item, slack, mode, kind, corner, error):
    if slack is None:
        return (item, False, f"{mode}: {kind} slack not measured, extraction failed ({error})")
    return (item, slack >= 0, f"{mode}: worst {kind} slack {slack:.1f} ps at the {corner} corner")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("key", help="the level's short name in pending keys, such as tile")
    parser.add_argument("figures", nargs="+", help="one JSON of figures for each mode")
    args = parser.parse_args()

    try:
        modes = [read_figures(path, args.level) for path in args.figures]
    except (CannotRun, json.JSONDecodeError, OSError) as error:
        print(f"flow report check of {args.level} could not run: {error}")
        return 2

    rows = own_rows()
    results = {}
    for figures in modes:
        for item, met, detail in items_of(figures):
            results.setdefault(item, []).append((met, detail))
    failed = 0
    for item, outcomes in results.items():
        key = f"flow_report_{args.key}_{item}"
        met = all(ok for ok, _ in outcomes)
        detail = "; ".join(text for _, text in outcomes)
        if met and key in rows:
            print(f"MISSED {key}: met, but signoff/pending still lists it; remove the row ({detail})")
            failed += 1
        elif met:
            print(f"met    {key}: {detail}")
        elif key in rows:
            print(f"listed {key}: {detail} (signoff/pending: {rows[key]})")
        else:
            print(f"MISSED {key}: {detail}")
            failed += 1
    print(f"flow report check of {args.level}: {len(results) - failed} items met or listed, {failed} missed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
