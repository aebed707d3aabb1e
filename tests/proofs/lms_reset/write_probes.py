#!/usr/bin/env python3
"""Writes probes from the tile's RTL: the LMS unit and output stage with state at ports, the LMS without its sample-line reset, the stage filling one advance early."""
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


def lms_probes(text):
    # The proof counts the line's fresh entries by the fill, so the line must be one entry longer than the fill
    only(text, r"localparam int SAMPLE_DELAY\s*=\s*FILL_ADVANCES \+ 1;", "sample line length")
    only(text, r"^\s*end else if \(filled\) begin\s*\n\s*error_sign\s*<= next_error_sign;\s*\n"
               r"\s*symbol_sign\s*<= next_symbol_sign;", "sign registers loading under filled")
    reset = r"sample_line[ \t]*<=[ \t]*'0;"
    only(text, reset, "sample line reset")
    shift = only(text, r"sample_line[ \t]*<=[ \t]*\{sample_line\[SAMPLE_DELAY-2:0\], sample\};",
                 "sample line shift").group(0)

    ports = (
        "  output logic [FEXT_TAPS-1:0][PAIRS-1:0][1:0]                            symbol_sign,\n"
        "  output logic [FILL_ADVANCES:0][PAIRS-1:0][SAMPLE_WIDTH-1:0]             probe_line,\n"
        "  output logic [POINT_WIDTH-1:0]                                          probe_decided,\n"
        "  output logic [FEXT_TAPS:0][POINT_WIDTH-1:0]                             probe_history\n"
        ");"
    )
    probe = replace_once(text, r"^\s*output logic \[FEXT_TAPS-1:0\]\[PAIRS-1:0\]\[1:0\]\s+symbol_sign\b.*\n\);",
                         ports, "symbol_sign port")
    probe = replace_once(probe, r"^endmodule",
                         "  assign probe_line    = sample_line;\n"
                         "  assign probe_decided = decided;\n"
                         "  assign probe_history = history;\n\n"
                         "endmodule", "end of gvd_lms")

    # Mutant 107 takes the shift in place of the reset
    lost = replace_once(probe, reset, shift, "sample line reset")
    return rename(probe, "gvd_lms", "gvd_lms_probe"), rename(lost, "gvd_lms", "gvd_lms_probe_lost_reset")


def stage_probes(text):
    only(text, r"^\s*logic \[4:0\] fill_count;", "5-bit fill count")
    only(text, r"^\s*if \(!full\) begin\s*\n\s*fill_count <= fill_count \+ 5'd1;\s*\n\s*end else begin\s*\n"
               r"\s*filled <= 1'b1;", "fill count and filled")
    probe = replace_once(text, r"^\s*output logic\s+filled\s*\n\);",
                         "  output logic                   filled,\n"
                         "  output logic [4:0]             probe_fill\n"
                         ");", "filled port")
    probe = replace_once(probe, r"^endmodule", "  assign probe_fill = fill_count;\n\nendmodule",
                         "end of gvd_output_stage")
    early = replace_once(probe, r"assign full = fill_count == 5'\(FILL_ADVANCES\);",
                         "assign full = fill_count == 5'(FILL_ADVANCES - 1);", "full")
    return (rename(probe, "gvd_output_stage", "gvd_output_stage_probe"),
            rename(early, "gvd_output_stage", "gvd_output_stage_probe_early"))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: write_probes.py RTL_TILE_DIR OUT_DIR")
    rtl = Path(sys.argv[1])
    out = Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)

    lms, lost = lms_probes((rtl / "gvd_lms.sv").read_text())
    stage, early = stage_probes((rtl / "gvd_output_stage.sv").read_text())

    for name, text in (("gvd_lms_probe", lms), ("gvd_lms_probe_lost_reset", lost),
                       ("gvd_output_stage_probe", stage), ("gvd_output_stage_probe_early", early)):
        (out / f"{name}.sv").write_text(text)


if __name__ == "__main__":
    main()
