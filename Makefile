# Guangxi-VD implementation flow: make builds every level from synthesis to its hand-off views.

SHELL := /bin/bash
.DEFAULT_GOAL := all

PYTHON_EXE ?= /opt/eda/bin/python3

include tools/tools.mk
include flow/common/asap7.mk
include flow/common/level.mk
include flow/gvd_tile.mk
-include flow/gvd_top.mk
include ci.mk
include signoff.mk
include tests/proofs/proofs.mk
include flow/common/handoff.mk
include tests/review/review.mk

.PHONY: all clean-tile
all: $(ALL_LEVELS)

clean-tile:
	rm -rf build/gvd_tile/stamps build/gvd_tile/*.odb build/gvd_tile/*.def build/gvd_tile/synth.v

# BENCH CASES
# The benches' stimulus and expected files, written by the reference model.
.PHONY: cases
cases:
	python3 tests/gen_cases.py
