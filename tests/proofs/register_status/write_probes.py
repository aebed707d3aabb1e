#!/usr/bin/env python3
"""Writes the tile's register port with its response status loaded in every cycle, as mutant 102 has it, and
whether the port has the clipped flag."""
import re
import sys
from pathlib import Path


def only(text, pattern, what):
    matches = list(re.finditer(pattern, text, re.M))
    if len(matches) != 1:
        sys.exit(f"write_probes: {what} found {len(matches)} times in the RTL, expected once")
    return matches[0]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: write_probes.py RTL_TILE_DIR OUT_DIR")
    text = (Path(sys.argv[1]) / "gvd_register_port.sv").read_text()
    out = Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)

    response = only(text, r"^(\s*)cfg_rvalid <= request_valid;\n"
                          r"\s*if \(request_valid\) begin\n"
                          r"\s*cfg_rdata  <= response_data;\n"
                          r"\s*cfg_status <= status;\n"
                          r"\s*end\n", "response registers")
    indent = response.group(1)
    loaded = (f"{indent}cfg_rvalid <= request_valid;\n"
              f"{indent}if (request_valid) begin\n"
              f"{indent}  cfg_rdata  <= response_data;\n"
              f"{indent}end\n"
              f"{indent}cfg_status <= status;\n")
    probe = text[:response.start()] + loaded + text[response.end():]
    module = only(probe, r"^module gvd_register_port\b", "module gvd_register_port")
    probe = probe[:module.start()] + "module gvd_register_port_status_loaded" + probe[module.end():]
    (out / "gvd_register_port_status_loaded.sv").write_text(probe)

    # Since release 1.2 the port takes the advance and the saturation tests for its clipped flag
    advance = re.search(r"^\s*input\s+logic\s+advance,", text, re.M)
    saturated = re.search(r"^\s*input\s+logic\s+\[PAIRS-1:0\]\s+saturated,", text, re.M)
    if bool(advance) != bool(saturated):
        sys.exit("write_probes: the register port has only one of the advance and saturated inputs")
    (out / "register_port_flag.svh").write_text("`define CLIPPED_FLAG\n" if advance else "")


if __name__ == "__main__":
    main()
