# FORMAL PROOFS
# Run from the repository root. Every proof job starts at most PROOF_JOBS solver processes, each on one
# thread.

PROOF_JOBS ?= 2
PROOF_ENV  = TMPDIR=/tmp TERM=xterm
SBY_EXE    ?= sby

# LMS SAMPLE LINE RESET
# The .sby files read the probes from build/proofs/lms_reset/probes, so that folder is fixed.
LMS_RESET_SRC = tests/proofs/lms_reset
LMS_RESET_DIR = build/proofs/lms_reset

.PHONY: proof-lms-reset
proof-lms-reset:
	rm -rf $(LMS_RESET_DIR)
	mkdir -p $(LMS_RESET_DIR)
	python3 $(LMS_RESET_SRC)/write_probes.py rtl/tile $(LMS_RESET_DIR)/probes
	$(PROOF_ENV) $(SBY_EXE) -j $(PROOF_JOBS) -f -d $(LMS_RESET_DIR)/prove $(LMS_RESET_SRC)/prove.sby \
	    > $(LMS_RESET_DIR)/prove.log 2>&1 || { tail -20 $(LMS_RESET_DIR)/prove.log; exit 1; }
	@read status rest < $(LMS_RESET_DIR)/prove/status && test "$$status" = PASS \
	    && grep -q "successful proof by k-induction" $(LMS_RESET_DIR)/prove.log \
	    || { echo "proof-lms-reset: the proof did not pass"; tail -20 $(LMS_RESET_DIR)/prove.log; exit 1; }
	@# Bad input: with filled one advance early the property must fail, and only through its own assertion
	$(PROOF_ENV) $(SBY_EXE) -j $(PROOF_JOBS) -f -d $(LMS_RESET_DIR)/early_fill $(LMS_RESET_SRC)/early_fill.sby \
	    > $(LMS_RESET_DIR)/early_fill.log 2>&1; rc=$$?; \
	read status rest < $(LMS_RESET_DIR)/early_fill/status; \
	if [ $$rc -ne 2 ] || [ "$$status" != FAIL ] \
	    || ! grep -q "failed assertion lms_reset_check.entries_match" $(LMS_RESET_DIR)/early_fill.log; then \
	    echo "proof-lms-reset: the early fill did not fail the property (exit $$rc, status $$status)"; \
	    tail -20 $(LMS_RESET_DIR)/early_fill.log; exit 1; \
	fi
	@grep -h "DONE\|failed assertion" $(LMS_RESET_DIR)/prove.log $(LMS_RESET_DIR)/early_fill.log
	@echo "proof-lms-reset: proof passed, early fill failed as expected"
