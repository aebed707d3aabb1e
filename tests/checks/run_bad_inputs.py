#!/usr/bin/env python3
"""Feed each of the project's checks its bad inputs and see that it fails with the expected message.

Most bad inputs are edits of the tile's own placed and routed outputs, made afresh under
build/checks/bad_inputs/ (or BAD_INPUTS_DIR), so the tile's flow must have run through its final stage.
The rest are the small files beside this script and edits of the top's view of record. Run from the
repository root through make bad-input-checks-tile or bad-input-checks-top, which set CHECK_LEFS,
SRAM_LEF, TOP_SLOW_LIBS, TOP_FAST_LIBS, SLOW_LIBS, FAST_LIBS, RC_TCL, RCX_RULES, PNR and BAD_INPUTS_DIR.
"""
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent.parent / "scripts"))
from layout import Netlist, read_def, read_lef  # noqa: E402

WORK = Path(os.environ.get("BAD_INPUTS_DIR", "build/checks/bad_inputs"))
TILE = Path("build/gvd_tile")
LEFS = os.environ.get("CHECK_LEFS", "").split()


def floorplan(def_path, settings="flow/tile/settings.tcl", design="designs/gvd_tile.json", final=TILE / "final.def"):
    return ["python3", "scripts/floorplan_check.py", "gvd_tile", "--def", str(def_path), "--final-def", str(final),
            "--settings", str(settings), "--design", str(design), "--lef", *LEFS]


def slvt(def_path):
    return ["python3", "scripts/slvt_check.py", "gvd_tile", "--def", str(def_path), "--lef", *LEFS]


def edited(name, source, edit):
    """A copy of a file with an edit applied to its text; the edit must change it."""
    path = WORK / name
    text = Path(source).read_text()
    changed = edit(text)
    if changed == text:
        raise RuntimeError(f"the edit for {name} changed nothing in {source}")
    path.write_text(changed)
    return path


def net_line(text, pattern):
    match = re.search(rf"^    - {pattern}.*$", text, re.M)
    if not match:
        raise RuntimeError(f"no net line matches {pattern}")
    return match


# EDITS OF THE PLACED TILE

def move_pin_north(text):
    die_top = int(re.search(r"DIEAREA \( 0 0 \) \( \d+ (\d+) \)", text).group(1))
    return re.sub(r"(- dat_valid \+ NET dat_valid.*?\+ FIXED \( \d+ )(\d+)( \) )N",
                  lambda m: f"{m.group(1)}{die_top - 200}{m.group(3)}S", text, count=1, flags=re.S)


def cut_scan_link(text):
    match = re.search(r"^(    - \S+ .*?)( \( \S+ SI \))(.*)$", text, re.M)
    return text[:match.start()] + match.group(1) + match.group(3) + text[match.end():]


def clock_from_reset(text):
    flop = re.search(r"^    - (\S+) SDFH", text, re.M).group(1)
    clock = re.search(rf"^    - \S+ .*?( \( {re.escape(flop)} CLK \)).*$", text, re.M)
    text = text[:clock.start(1)] + text[clock.end(1):]
    reset = net_line(text, r"rst_core_n \( PIN rst_core_n \)")
    line = reset.group(0).replace("( PIN rst_core_n )", f"( PIN rst_core_n ) ( {flop} CLK )", 1)
    return text[:reset.start()] + line + text[reset.end():]


def rename_chain_end(text):
    """Rename the flop that drives scan_out[0], through any buffers, to a synchronizer's first stage."""
    design = read_def(TILE / "placed.def")
    netlist = Netlist(design, read_lef(LEFS))
    net = netlist.net_of[("PIN", "scan_out[0]")]
    while True:
        instance, pin = netlist.driver[net]
        if pin == "QN":
            break
        net = netlist.net_of[(instance, "A")]
    escaped = instance.replace("[", "\\[").replace("]", "\\]")
    return re.sub(rf"(?<=[ (]){re.escape(escaped)}(?= )", r"u_sync_bad.capture\\[0\\]", text)


def unknown_statement(text):
    return text.replace("COMPONENTS ", "FOOBAR 1 ;\nCOMPONENTS ", 1)


def truncate(text):
    return text[:text.index("END NETS")]


def widen_rows(text):
    return re.sub(r"DO (\d+) BY 1", lambda m: f"DO {int(m.group(1)) * 13 // 10} BY 1", text)


def supply_pin_m7(text):
    return re.sub(r"(- VDD \+ NET VDD .*?\+ LAYER )M6", r"\1M7", text, count=1, flags=re.S)


def all_flavour(suffix):
    return lambda text: re.sub(r"_ASAP7_75t_(SL|L|R) ", f"_ASAP7_75t_{suffix} ", text)


def unknown_cell(text):
    return re.sub(r"(^    - \S+ )INVx\w+", r"\1INVx99_ASAP7_75t_R", text, count=1, flags=re.M)


def no_spares(text):
    return text.replace("spare_", "sparx_")


def spare_flops_in_corner(text):
    return re.sub(r"^(    - spare_\S+ SDFH\S+ .*?\+ PLACED \( )\d+ \d+( \))", r"\g<1>0 0\2", text, flags=re.M)


# CASES
# (name, command maker, expected exit (0 for a control that must pass), text the output must hold)

def tile_cases():
    placed = TILE / "placed.def"
    final = TILE / "final.def"
    yield ("floorplan: utilization setting", lambda: floorplan(placed, edited(
        "settings_utilization.tcl", "flow/tile/settings.tcl",
        lambda t: t.replace("set floorplan_utilization 0.66", "set floorplan_utilization 0.70")), ), 1,
        "MISSED settings: utilization")
    yield ("floorplan: unparsed setting", lambda: floorplan(placed, edited(
        "settings_unparsed.tcl", "flow/tile/settings.tcl", lambda t: t + "source more_settings.tcl\n")), 2,
        "is not a plain 'set NAME VALUE'")
    yield ("floorplan: missing setting", lambda: floorplan(placed, edited(
        "settings_missing.tcl", "flow/tile/settings.tcl", lambda t: re.sub(r"^set scan_chains .*$", "", t, flags=re.M))),
        2, "no setting 'scan_chains'")
    yield ("floorplan: pin on the north edge", lambda: floorplan(edited("pin_north.def", placed, move_pin_north)), 1,
           "MISSED pins: tile south edge")
    yield ("floorplan: scan link cut", lambda: floorplan(edited("scan_cut.def", placed, cut_scan_link)), 1,
           "MISSED scan: tile chains")
    yield ("floorplan: flop clocked by the reset", lambda: floorplan(edited("clock_mixed.def", placed, clock_from_reset)), 1,
           "MISSED scan: one clock domain a tile chain")
    yield ("floorplan: chain ends on a synchronizer", lambda: floorplan(
        edited("sync_end.def", placed, rename_chain_end), design=HERE / "sync_design.json"), 1,
        "MISSED scan: no tile chain ends on a synchronizer's first stage")
    yield ("floorplan: utilization", lambda: floorplan(placed, final=edited("rows_wide.def", final, widen_rows)), 1,
           "MISSED utilization")
    yield ("floorplan: no spare cells", lambda: floorplan(edited("no_spares.def", placed, no_spares)), 1,
           "MISSED spares: share of cell area")
    yield ("floorplan: spare flops far from the registers", lambda: floorplan(
        edited("spares_corner.def", placed, spare_flops_in_corner)), 1, "MISSED spares: reach of every register")
    yield ("floorplan: no routed DEF", lambda: floorplan(placed, final=WORK / "no_such_final.def"), 1,
           "so the finished level cannot be measured")
    yield ("floorplan: supply pin above M6", lambda: floorplan(edited("supply_m7.def", placed, supply_pin_m7)), 1,
           "MISSED layers: supply pins")
    yield ("floorplan: unknown DEF statement", lambda: floorplan(edited("unknown.def", placed, unknown_statement)), 2,
           "statement 'FOOBAR' not understood")
    yield ("floorplan: truncated DEF", lambda: floorplan(edited("truncated.def", placed, truncate)), 2,
           "is cut short or malformed")
    yield ("floorplan: unplaced level", lambda: floorplan(WORK / "no_such_level" / "placed.def"), 2,
           "the level is not placed yet")
    yield ("floorplan: top not placed", lambda: ["python3", "scripts/floorplan_check.py", "gvd_top", "--def",
                                                 str(WORK / "no_top" / "placed.def"), "--final-def",
                                                 str(WORK / "no_top" / "final.def"), "--settings", "flow/top/settings.tcl",
                                                 "--design", "design.json", "--lef", *LEFS], 2,
           "the level is not placed yet")
    yield ("SLVT: every cell SLVT", lambda: slvt(edited("all_slvt.def", final, all_flavour("SL"))), 1,
           "MISSED SLVT share of gvd_tile")
    yield ("SLVT: control with no SLVT cell", lambda: slvt(edited("no_slvt.def", final, all_flavour("R"))), 0,
           "met    SLVT share of gvd_tile: 0 of")
    yield ("SLVT: cell of no library", lambda: slvt(edited("unknown_cell.def", final, unknown_cell)), 2,
           "is in no LEF")
    yield ("flow report: query that matches nothing", lambda: flow_report("unmatched", sdc=edited(
        "unmatched.sdc", "constraints/gvd_tile.func.sdc",
        lambda t: t + "set_false_path -from [get_ports no_such_port]\n")), 1,
        "MISSED flow_report_tile_unmatched")
    yield ("flow report: unconstrained endpoints", lambda: flow_report("unconstrained", sdc=HERE / "clock_only.sdc"), 1,
           "MISSED flow_report_tile_unconstrained")
    yield ("flow report: cut supply and wire", lambda: flow_report("damaged", database=damaged_database()), 1,
           "MISSED flow_report_tile_unrouted")
    yield ("flow report: cut supply pin", lambda: flow_report("damaged", database=WORK / "damaged.odb", rerun=False), 1,
           "MISSED flow_report_tile_supply")
    yield ("flow report: router marker", lambda: flow_report("damaged", database=WORK / "damaged.odb", rerun=False), 1,
           "MISSED flow_report_tile_drc")
    yield ("flow report: figures without a field", lambda: flow_judge(edited_figures(
        "missing_field", lambda f: f.pop("drc_markers"))), 2, "lacks drc_markers")
    yield ("flow report: router violations", lambda: flow_judge(edited_figures(
        "drc", lambda f: f.update(drc_markers=3))), 1, "MISSED flow_report_tile_drc")
    yield ("flow report: illegal macro", lambda: flow_judge(edited_figures(
        "macro", lambda f: f.update(macro_fault_count=1, macro_faults=["u_x overlaps u_y"]))), 1,
        "MISSED flow_report_tile_macros")
    yield ("reset check: floating valid flag", lambda: make_target(
        "reset-check-tile-netlist", TILE_NETLIST=edited("floating_valid.v", TILE / "final.v", float_dec_valid)), 2,
        "RESET CHECK FAIL gvd_tile")
    yield ("reset check: STATUS bit 1 unknown", lambda: make_target(
        "reset-check-tile-netlist", TILE_NETLIST=edited("floating_status.v", TILE / "final.v", float_read_bit_1)), 2,
        "RESET CHECK FAIL gvd_tile: the STATUS read")
    yield ("scan check: scan input tied low", lambda: make_target(
        "scan-check-tile", TILE_NETLIST=edited("tied_scan.v", TILE / "final.v", tie_first_scan_input)), 2,
        "SCAN CHECK FAIL")
    yield ("scan check: release 1.2's chain description", lambda: make_target(
        "scan-check-tile", TILE_LENGTHS="tests/checks/release_1.2_tile.lengths"), 2, "SCAN CHECK FAIL")
    yield ("flat timing: no loop register", lambda: make_target(
        "flat-timing-tile", LOOP_REGISTERS="u_acs.no_such_register*"), 2, "no register of the ACS loop found")
    yield ("flat timing: loop pattern that finds nothing", lambda: make_target(
        "flat-timing-tile", LOOP_REGISTERS="u_acs.metric* u_acs.no_such_register*"), 2,
        "the loop pattern u_acs.no_such_register* finds no register")
    yield ("flat timing: tile without loop figures", lambda: flat_judge("gvd_top", edited_flat(
        "no_loops", lambda f: f.update(design="gvd_top"))), 2, "no ACS loop figure for u_tile0")
    yield ("flat timing: skew within a tile", lambda: flat_judge("gvd_tile", edited_flat(
        "skew", lambda f: f["clocks"][0].update(slow_max_ps=f["clocks"][0]["slow_min_ps"] + 61))), 1,
        "MISSED clk_core skew within the tile (slow)")
    yield ("CI summary: unlisted failure", lambda: ci_summary({"step_a": "passed", "step_b": "failed"}, ""), 1,
           "1 passed, 1 failed")
    yield ("CI summary: stale pending row", lambda: ci_summary({"step_a": "passed"}, "step_a  was missed once\n"), 1,
           "0 passed, 1 failed")
    yield ("CI summary: step that never ran", lambda: ci_summary({}, "", steps=["step_a"]), 1, "did not run")


# EDITS OF THE PLACED TOP

def top_floorplan(def_path):
    return ["python3", "scripts/floorplan_check.py", "gvd_top", "--def", str(def_path),
            "--final-def", "build/gvd_top/final.def", "--settings", "flow/top/settings.tcl", "--design", "design.json",
            "--lef", *LEFS, os.environ["SRAM_LEF"], "build/gvd_tile/final/gvd_tile.lef",
            "--tile-def", str(TILE / "final.def")]


def placement(text, name):
    match = re.search(rf"^    - {re.escape(name)} \S+ \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\w+) ;", text, re.M)
    if not match:
        raise RuntimeError(f"no placement of {name}")
    return match


def move(text, name, x, y, orient=None):
    match = placement(text, name)
    line = match.group(0)
    line = line.replace(f"( {match.group(1)} {match.group(2)} ) {match.group(3)}",
                        f"( {x} {y} ) {orient or match.group(3)}")
    return text[:match.start()] + line + text[match.end():]


def turn_tile(text):
    match = placement(text, "u_tile4")
    return move(text, "u_tile4", match.group(1), match.group(2), "N")


def turn_sram(text):
    name = re.search(r"^    - (\S+) fakeregfile_128x64 \+ FIXED \( \d+ \d+ \) N ;", text, re.M).group(1)
    match = placement(text, name)
    return move(text, name, match.group(1), match.group(2), "FN")


def widen_row_gap(text):
    for index in range(4, 8):
        match = placement(text, f"u_tile{index}")
        text = move(text, f"u_tile{index}", match.group(1), int(match.group(2)) + 13000)
    return text


def pin_to_west(text):
    return re.sub(r"(- dat_valid\[0\] \+ NET .*?\+ FIXED \( )\d+", r"\g<1>200", text, count=1, flags=re.S)


def cell_into_gap(text):
    south = placement(text, "u_tile0")
    north = placement(text, "u_tile4")
    name = re.search(r"^    - (\S+) (?!TAPCELL|FILLER|DECAP)\w+_ASAP7_75t_\w+ \+ PLACED", text, re.M).group(1)
    return move(text, name, int(south.group(1)) + 20000, int(north.group(2)) - 540)


def cut_tile_chain(text):
    return text.replace(" ( u_tile0 scan_in[0] )", "", 1)


def open_tile_output(text):
    """u_tile3's dec_valid pin left unconnected in the top's netlist."""
    start = text.index("gvd_tile u_tile3 (")
    end = text.index(";", start)
    instance = re.sub(r"\.dec_valid\([^)]+\)", ".dec_valid()", text[start:end], count=1)
    return text[:start] + instance + text[end:]


def top_cases():
    placed = Path("build/gvd_top/placed.def")
    for label, name, edit, message in [
        ("tile turned", "tile_turned.def", turn_tile, "MISSED macros: tile orientation"),
        ("SRAM turned", "sram_turned.def", turn_sram, "MISSED macros: SRAM orientation"),
        ("channel over 12 um", "wide_gap.def", widen_row_gap, "MISSED outline: channels between tiles"),
        ("decoded pin on the west edge", "pin_west.def", pin_to_west, "MISSED pins: top edges"),
        ("cell in the gap between tile rows", "gap_cell.def", cell_into_gap, "MISSED keep-outs: gaps between tiles"),
        ("tile chain cut at the top", "tile_chain.def", cut_tile_chain, "MISSED scan: tile chains at the top"),
    ]:
        yield (f"floorplan of the top: {label}",
               lambda name=name, edit=edit: top_floorplan(edited(name, placed, edit)), 1, message)
    yield ("flow report of the top: macro moved onto another", lambda: flow_report(
        "damaged", sdc="constraints/gvd_top.func.sdc", database=damaged_database(Path("build/gvd_top/5_3_eco.odb")),
        level="gvd_top", key="top", slow_libs=os.environ["TOP_SLOW_LIBS"], fast_libs=os.environ["TOP_FAST_LIBS"]), 1,
        "MISSED flow_report_top_macros")
    yield ("reset check of the top: STATUS bit 1 unknown in the tiles", lambda: make_target(
        "reset-check-top-netlist", TILE_BLOCK_NETLIST=edited(
            "floating_status_block.v", TILE / "final" / "gvd_tile.v", float_read_bit_1)), 2,
        "RESET CHECK FAIL gvd_top: the STATUS read")

    # The budget case fails only while some tile output needs more than 400 ps outside the tile; in the
    # grade's top six buses need 466 to 507 ps. The edited figures below start from its output.
    yield ("flat timing of the top: tile output budget of 400 ps", lambda: make_target(
        "flat-timing-top", FLAT_OUTPUT_BUDGET_PS=400), 2, "MISSED tile output budget")
    yield ("flat timing of the top: tile bus with no pin", lambda: flat_judge("gvd_top", edited_flat(
        "no_output_pins", lambda f: f["outputs"][0].update(pins=0), "top")), 1,
        "MISSED tile output budget u_tile0 dec_valid: no pin of the bus")
    yield ("flat timing of the top: no figure for a tile bus", lambda: flat_judge("gvd_top", edited_flat(
        "no_output_figure", lambda f: f["outputs"].pop(), "top")), 2, "no output figure for u_tile7 cfg_status")
    yield ("flat timing of the top: tile output left open", lambda: make_target(
        "flat-timing-top", TOP_NETLIST=edited("open_output.v", "build/gvd_top/final.v", open_tile_output)), 2,
        "MISSED tile output budget u_tile3 dec_valid: 1 of 1 pins on no constrained setup path")

    yield from dropin_cases()


# DROP-IN
# Edits of the top's view of record, which holds release 2.0's pins, so that each case shows its own
# difference whatever the build holds; the control passes only while the view of record is a drop-in.

def dropin(lef, reference="tests/checks/release_2.0_top.pins"):
    return ["python3", "scripts/dropin_check.py", str(reference), str(lef), "--report", str(WORK / "dropin.txt")]


def pin_block(text, name):
    match = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", text, re.M | re.S)
    if not match:
        raise RuntimeError(f"no pin {name} in the abstract")
    return match


def edit_pin(name, edit):
    def edited_text(text):
        match = pin_block(text, name)
        return text[:match.start()] + edit(match.group(0)) + text[match.end():]
    return edited_text


def shift_rect(dx, dy, first_only=True):
    def shifted(block):
        def move(match):
            x1, y1, x2, y2 = (float(value) for value in match.groups())
            return f"RECT  {x1 + dx:.3f} {y1 + dy:.3f} {x2 + dx:.3f} {y2 + dy:.3f} ;"
        return re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", move, block, count=1 if first_only else 0)
    return shifted


def extra_pin(text):
    block = pin_block(text, "scan_en").group(0)
    return text.replace("  PIN scan_en\n", block.replace("scan_en", "scan_test") + "  PIN scan_en\n", 1)


def dropin_cases():
    view = Path("views/gvd_top.lef")
    yield ("drop-in: control, the view of record", lambda: dropin(view), 0, "met    drop-in gvd_top")
    yield ("drop-in: decoded pin moved 2.16 um along the east edge", lambda: dropin(edited(
        "dropin_moved.lef", view, edit_pin("dat_valid[0]", shift_rect(0, 2.16)))), 1,
        "pin dat_valid[0]: M4 (394.016 42.576 394.416 42.6, east) in place of M4 (394.016 40.416 394.416 40.44, east)")
    yield ("drop-in: sample pin on M6", lambda: dropin(edited(
        "dropin_layer.lef", view, edit_pin("smp_valid[0]", lambda block: block.replace("LAYER M4 ;", "LAYER M6 ;")))), 1,
        "pin smp_valid[0]: M6 (0 10.368 0.4 10.392, west) in place of M4")
    yield ("drop-in: outline one row pair taller", lambda: dropin(edited(
        "dropin_size.lef", view, lambda text: text.replace("SIZE 394.416 BY 303.48 ;", "SIZE 394.416 BY 304.56 ;"))), 1,
        "size 394.416 x 304.56 um, released as 394.416 x 303.48 um")
    yield ("drop-in: configuration pin missing", lambda: dropin(edited(
        "dropin_missing.lef", view, edit_pin("cfg_in_data[0]", lambda block: ""))), 1,
        "pin cfg_in_data[0]: missing from the built abstract")
    yield ("drop-in: extra pin", lambda: dropin(edited("dropin_extra.lef", view, extra_pin)), 1,
           "pin scan_test: not in the released abstract")
    yield ("drop-in: supply strap moved", lambda: dropin(edited(
        "dropin_strap.lef", view, edit_pin("VDD", shift_rect(1.0, 0)))), 1, "pin VDD: M9 (390.346 1.071 391.746 302.409, inside) in place of M9 (389.346")
    yield ("drop-in: unknown statement", lambda: dropin(edited(
        "dropin_unknown.lef", view, lambda text: text.replace("  CLASS BLOCK ;\n", "  CLASS BLOCK ;\n  SYMMETRY X Y ;\n"))),
        2, "line not understood: SYMMETRY X Y ;")
    yield ("drop-in: abstract cut short", lambda: dropin(edited(
        "dropin_cut.lef", view, lambda text: text[:text.index("  OBS\n")])), 2, "block macro still open")
    yield ("drop-in: no built abstract", lambda: dropin(WORK / "no_such_top.lef"), 2, "no_such_top.lef: file not found")
    yield ("drop-in: reference line not understood", lambda: dropin(view, edited(
        "dropin_reference.pins", "tests/checks/release_2.0_top.pins", lambda text: text + "PIN scan_en INPUT SIGNAL M4\n")),
        2, "line not understood: PIN scan_en INPUT SIGNAL M4")


# FLOW REPORT

def flow_report(name, sdc="constraints/gvd_tile.func.sdc", database=TILE / "5_3_eco.odb", rerun=True,
                level="gvd_tile", key="tile", slow_libs="", fast_libs=""):
    figures = WORK / f"{name}.json"
    if rerun:
        env = dict(os.environ, REPORT_DB=str(database), REPORT_SDC=str(sdc), REPORT_MODE="func",
                   REPORT_JSON=str(figures), REPORT_SLOW_LIBS=f"{os.environ['SLOW_LIBS']} {slow_libs}",
                   REPORT_FAST_LIBS=f"{os.environ['FAST_LIBS']} {fast_libs}")
        log = WORK / f"{name}.log"
        with open(log, "w") as handle:
            done = subprocess.run(f"{os.environ['PNR']} scripts/flow_report.tcl", shell=True, env=env,
                                  stdout=handle, stderr=subprocess.STDOUT)
        if done.returncode:
            raise RuntimeError(f"the report step failed on {database}, see {log}")
    return flow_judge(figures, level, key)


def flow_judge(figures, level="gvd_tile", key="tile"):
    return ["python3", "scripts/flow_report_check.py", level, key, str(figures)]


def damaged_database(source=TILE / "5_3_eco.odb"):
    output = WORK / "damaged.odb"
    env = dict(os.environ, DAMAGE_IN=str(source), DAMAGE_OUT=str(output))
    log = WORK / "damage.log"
    with open(log, "w") as handle:
        done = subprocess.run(f"{os.environ['PNR']} {HERE / 'damage_database.tcl'}", shell=True, env=env,
                              stdout=handle, stderr=subprocess.STDOUT)
    if done.returncode:
        raise RuntimeError(f"the damage script failed, see {log}")
    return output


def edited_figures(name, edit):
    good = WORK / "good.json"
    if not good.is_file():
        flow_report("good")
    figures = json.loads(good.read_text())
    edit(figures)
    path = WORK / f"{name}.json"
    path.write_text(json.dumps(figures))
    return path


# SIMULATIONS AND FLAT TIMING
# These run through their make targets, so that the simulator's and the router's options stay in tools/.

def make_target(target, **variables):
    """A make target with its outputs kept apart from those of the real checks."""
    variables = dict(SIM_DIR=WORK / "sim", FLAT_DIR=WORK / "flat", **variables)
    return ["make", "--no-print-directory", target, *(f"{name}={value}" for name, value in variables.items())]


def float_dec_valid(text):
    return re.sub(r"\.A\((\S+)\),(\s*)\.Y\(dec_valid\)\)", r".A(floating_net),\2.Y(dec_valid))", text, count=1)


def float_read_bit_1(text):
    """The read data flop of bit 1 takes a floating D, so that a STATUS read returns bit 1 unknown."""
    return re.sub(r"(\\u_registers\.cfg_rdata\[1\]\$\w+\s+\([^;]*?\.D\()[^)]+\)", r"\1floating_status)", text, count=1)


def tie_first_scan_input(text):
    return re.sub(r"\.SI\([^)]+\)", ".SI(1'b0)", text, count=1)


def flat_judge(level, figures):
    return ["python3", "scripts/flat_timing_check.py", level, str(figures)]


def edited_flat(name, edit, level="tile"):
    good = WORK / "flat" / f"gvd_{level}.json"
    if not good.is_file():
        done = subprocess.run(make_target(f"flat-timing-{level}"), capture_output=True, text=True)
        if not good.is_file():
            raise RuntimeError(f"flat-timing-{level} wrote no figures: {done.stdout[-300:]}")
    figures = json.loads(good.read_text())
    edit(figures)
    path = WORK / f"{name}.json"
    path.write_text(json.dumps(figures))
    return path


# CI SUMMARY

def ci_summary(results, pending, steps=None):
    root = WORK / "ci_summary"
    shutil.rmtree(root, ignore_errors=True)
    (root / "results").mkdir(parents=True)
    (root / "signoff").mkdir()
    (root / "signoff" / "pending").write_text(pending)
    for step, result in results.items():
        (root / "results" / f"{step}.result").write_text(f"{result} 1\n")
    script = Path("scripts/ci_summary.py").resolve()
    return ["sh", "-c", f"cd {root} && python3 {script} results {' '.join(steps or results)}"]


def main():
    level = sys.argv[1] if len(sys.argv) > 1 else ""
    if level not in ("tile", "top"):
        print("bad inputs could not run: give the level, tile or top")
        return 2
    if not LEFS:
        print("bad inputs could not run: CHECK_LEFS is not set (run through make bad-input-checks-LEVEL)")
        return 2
    global WORK
    WORK = WORK / level
    shutil.rmtree(WORK, ignore_errors=True)
    WORK.mkdir(parents=True)
    missed = 0
    for name, command, expected, text in (tile_cases() if level == "tile" else top_cases()):
        try:
            done = subprocess.run(command(), capture_output=True, text=True)
            output = done.stdout + done.stderr
        except (RuntimeError, OSError, KeyError, AttributeError) as error:
            print(f"NOT SHOWN {name}: the bad input could not be made ({error})")
            missed += 1
            continue
        shown = done.returncode == expected and text in output
        last = next((line for line in output.splitlines() if text in line), output.strip().splitlines()[-1:] or [""])
        last = last if isinstance(last, str) else last[0]
        print(f"{'shown    ' if shown else 'NOT SHOWN'} {name}: exit {done.returncode} (expected {expected}); {last.strip()[:160]}")
        missed += not shown
    # The edited layouts are copies of the flow's outputs, some hundreds of MB each.
    for path in list(WORK.glob("*.def")) + list(WORK.glob("*.odb")) + list(WORK.glob("*.v")):
        path.unlink()
    print(f"bad inputs: {'all cases shown' if not missed else f'{missed} cases not shown'}")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
