#!/usr/bin/env python3
"""Writes probes from the tile's RTL: the partial sum with its loaded flag at a port, the same with the flag stuck at one, and the look-ahead with its coefficient copies at ports."""
import re
import sys
from pathlib import Path


def only(text, pattern, what):
    matches = list(re.finditer(pattern, text, re.M))
    if len(matches) != 1:
        sys.exit(f"write_probes: {what} found {len(matches)} times in the RTL, expected once")
    return matches[0]


def replace_once(text, pattern, replacement, what):
    match = only(text, pattern, what)
    return text[:match.start()] + replacement + text[match.end():]


def rename(text, old, new):
    return replace_once(text, rf"^module {old}\b", f"module {new}", f"module {old}")


def partial_probes(text):
    # The proof holds for the near-only sums, whose single register is the loaded flag
    only(text, r"^\s*logic loaded;", "loaded flag")
    only(text, r"^\s*if \(!rst_n\) begin\s*\n\s*loaded <= 1'b0;\s*\n\s*end else begin\s*\n"
               r"\s*loaded <= 1'b1;", "loaded flag reset and load")
    select = r"assign partial = loaded \? \{\(STATES \* PAIRS\)\{WIDTH'\(ROUNDING\)\}\} : '0;"
    only(text, select, "partial select")

    port = only(text, r"^\s*output logic .*\s+partial\n\);", "partial port").group(0)
    probe = text.replace(port, port[:-3] + ",\n  output logic                                                                  probe_loaded\n);")
    probe = replace_once(probe, select,
                         "assign partial = loaded ? {(STATES * PAIRS){WIDTH'(ROUNDING)}} : '0;\n"
                         "    assign probe_loaded = loaded;", "partial select")

    # Mutant 21 holds the flag at one from reset on
    stuck = replace_once(probe, select,
                         "assign partial = 1'b1 ? {(STATES * PAIRS){WIDTH'(ROUNDING)}} : '0;", "partial select")
    stuck = replace_once(stuck, r"assign probe_loaded = loaded;", "assign probe_loaded = 1'b1;", "loaded probe")
    return rename(probe, "gvd_partial_sum", "gvd_partial_sum_probe"), rename(stuck, "gvd_partial_sum",
                                                                          "gvd_partial_sum_loaded")


def lookahead_probe(text):
    only(text, r"^\s*isi_copy\s*<= '0;\s*\n\s*fext_copy <= '0;", "coefficient copy reset")
    only(text, r"^\s*isi_copy\s*<= isi_coef;\s*\n\s*fext_copy <= fext_near;", "coefficient copy load")
    probe = replace_once(text, r"^(\s*output logic .*\s+symbol_sample\s+// of these)\n\);",
                         "  output logic [PAIRS-1:0][SAMPLE_WIDTH-1:0]                                     symbol_sample,\n"
                         "  output logic [PAIRS-1:0][COEF_WIDTH-1:0]                                       probe_isi,\n"
                         "  output logic [PAIRS-1:0][AGGRESSORS-1:0][near_taps(FEXT_TAPS)-1:0][COEF_WIDTH-1:0] probe_fext\n"
                         ");", "symbol_sample port")
    probe = replace_once(probe, r"^endmodule",
                         "  assign probe_isi  = isi_copy;\n"
                         "  assign probe_fext = fext_copy;\n\n"
                         "endmodule", "end of gvd_lookahead")
    return rename(probe, "gvd_lookahead", "gvd_lookahead_probe")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: write_probes.py RTL_TILE_DIR OUT_DIR")
    rtl = Path(sys.argv[1])
    out = Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)

    partial, stuck = partial_probes((rtl / "gvd_partial_sum.sv").read_text())
    lookahead = lookahead_probe((rtl / "gvd_lookahead.sv").read_text())

    for name, text in (("gvd_partial_sum_probe", partial), ("gvd_partial_sum_loaded", stuck),
                       ("gvd_lookahead_probe", lookahead)):
        (out / f"{name}.sv").write_text(text)


if __name__ == "__main__":
    main()
