#!/usr/bin/env python3
"""Writes probes from the tile's RTL: the LMS unit and output stage with state at ports, the LMS with a reset on its sample rows, the stage filling one advance early."""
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
    # The proof counts the fresh rows by the fill, so the ring must have one row more than the fill, start
    # at row 0 and move one row an advance
    only(text, r"localparam int SAMPLE_DELAY\s*=\s*FILL_ADVANCES \+ 1;", "sample line length")
    only(text, r"^\s*end else if \(filled\) begin\s*\n\s*error_sign\s*<= next_error_sign;\s*\n"
               r"\s*symbol_sign\s*<= next_symbol_sign;", "sign registers loading under filled")
    only(text, r"row_select <= SAMPLE_DELAY'\(1\);", "row select reset")
    only(text, r"row_select <= \{row_select\[SAMPLE_DELAY-2:0\], row_select\[SAMPLE_DELAY-1\]\};", "row select rotation")
    only(text, r"delayed = delayed \| \(\{\(PAIRS \* SAMPLE_WIDTH\)\{row_select\[row\]\}\} & sample_line\[row\]\);",
         "read of the selected row")
    enable = r"\.enable([ \t]*)\(row_select\[row\]\),"
    gap = only(text, enable, "row gate enable").group(1)
    write = (r"^([ \t]*)always_ff @\(posedge row_clock\[row\]\) begin\s*\n\s*sample_line\[row\] <= sample;\s*\n"
             r"\s*end\n")
    indent = only(text, write, "row write without reset").group(1)

    # The probe ports follow the last port of the header, the saturation tests
    last = only(text, r"^([ \t]*output logic .*?\w)([ \t]*//[^\n]*)?\n\);", "last port of the header")
    ports = (
        f"{last.group(1)},{last.group(2) or ''}\n"
        "  output logic [FILL_ADVANCES:0][PAIRS-1:0][SAMPLE_WIDTH-1:0]             probe_line,\n"
        "  output logic [FILL_ADVANCES:0]                                          probe_select,\n"
        "  output logic [POINT_WIDTH-1:0]                                          probe_decided,\n"
        "  output logic [FEXT_TAPS:0][POINT_WIDTH-1:0]                             probe_history\n"
        ");"
    )
    probe = text[:last.start()] + ports + text[last.end():]
    probe = replace_once(probe, r"^endmodule",
                         "  assign probe_line    = sample_line;\n"
                         "  assign probe_select  = row_select;\n"
                         "  assign probe_decided = decided;\n"
                         "  assign probe_history = history;\n\n"
                         "endmodule", "end of gvd_lms")

    # The copy's rows reset as release 1.0's line did, with the reset in their gates' enable as the tile has it
    reset = replace_once(probe, enable, f".enable{gap}(row_select[row] | !rst_n),", "row gate enable")
    reset = replace_once(reset, write,
                         f"{indent}always_ff @(posedge row_clock[row]) begin\n"
                         f"{indent}  if (!rst_n) begin\n"
                         f"{indent}    sample_line[row] <= '0;\n"
                         f"{indent}  end else begin\n"
                         f"{indent}    sample_line[row] <= sample;\n"
                         f"{indent}  end\n"
                         f"{indent}end\n", "row write without reset")
    return rename(probe, "gvd_lms", "gvd_lms_probe"), rename(reset, "gvd_lms", "gvd_lms_probe_line_reset")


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

    lms, line_reset = lms_probes((rtl / "gvd_lms.sv").read_text())
    stage, early = stage_probes((rtl / "gvd_output_stage.sv").read_text())

    for name, text in (("gvd_lms_probe", lms), ("gvd_lms_probe_line_reset", line_reset),
                       ("gvd_output_stage_probe", stage), ("gvd_output_stage_probe_early", early)):
        (out / f"{name}.sv").write_text(text)


if __name__ == "__main__":
    main()
