# FORMAL PROOFS
# Run from the repository root. Every proof job starts at most PROOF_JOBS solver processes, each on one
# thread. The .sby files read the RTL under PROOF_RTL and the probes under PROOF_DIR, both taken from
# the environment, so a proof runs only through these targets.

PROOF_JOBS ?= 2
PROOF_RTL  ?= rtl
PROOF_DIR  ?= build/proofs
PROOF_ENV  = TMPDIR=/tmp TERM=xterm PROOF_RTL=$(PROOF_RTL) PROOF_DIR=$(PROOF_DIR)
SBY_EXE    ?= sby

# LMS SAMPLE LINE RESET
# Since release 1.1 the sample rows have no reset, so the unit is proved beside a copy whose rows reset as
# release 1.0's line did, the line whose lost reset was tile mutant 107 of that draw.
LMS_RESET_SRC = tests/proofs/lms_reset
LMS_RESET_DIR = $(PROOF_DIR)/lms_reset

.PHONY: proof-lms-reset
proof-lms-reset:
	rm -rf $(LMS_RESET_DIR)
	mkdir -p $(LMS_RESET_DIR)
	python3 $(LMS_RESET_SRC)/write_probes.py $(PROOF_RTL)/tile $(LMS_RESET_DIR)/probes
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

# COMPARE SIGN AND THE PREFIX ADDER
# Mutant 25 of the top's sign-off (28 in the release 1.0 draw): one group-generate term of the prefix adder
# in an ACS compare held at zero, at position 1 and span 1. The compare reads only bit 11 of that sum, which
# the node does not feed.
COMPARE_CARRY_SRC = tests/proofs/compare_carry
COMPARE_CARRY_DIR = $(PROOF_DIR)/compare_carry

.PHONY: proof-compare-carry
proof-compare-carry:
	rm -rf $(COMPARE_CARRY_DIR)
	mkdir -p $(COMPARE_CARRY_DIR)
	python3 $(COMPARE_CARRY_SRC)/write_probes.py $(PROOF_RTL)/tile $(COMPARE_CARRY_DIR)/probes
	$(PROOF_ENV) $(SBY_EXE) -j $(PROOF_JOBS) -f -d $(COMPARE_CARRY_DIR)/prove $(COMPARE_CARRY_SRC)/prove.sby \
	    > $(COMPARE_CARRY_DIR)/prove.log 2>&1 || { tail -20 $(COMPARE_CARRY_DIR)/prove.log; exit 1; }
	@read status rest < $(COMPARE_CARRY_DIR)/prove/status && test "$$status" = PASS \
	    && grep -q "successful proof by k-induction" $(COMPARE_CARRY_DIR)/prove.log \
	    || { echo "proof-compare-carry: the proof did not pass"; tail -20 $(COMPARE_CARRY_DIR)/prove.log; exit 1; }
	@# Bad input: with a node that feeds the sign dropped the property must fail, through its own assertion
	$(PROOF_ENV) $(SBY_EXE) -j $(PROOF_JOBS) -f -d $(COMPARE_CARRY_DIR)/sign_node $(COMPARE_CARRY_SRC)/sign_node.sby \
	    > $(COMPARE_CARRY_DIR)/sign_node.log 2>&1; rc=$$?; \
	read status rest < $(COMPARE_CARRY_DIR)/sign_node/status; \
	if [ $$rc -ne 2 ] || [ "$$status" != FAIL ] \
	    || ! grep -q "failed assertion compare_carry_check.sign_unchanged" $(COMPARE_CARRY_DIR)/sign_node.log; then \
	    echo "proof-compare-carry: the sign node did not fail the property (exit $$rc, status $$status)"; \
	    tail -20 $(COMPARE_CARRY_DIR)/sign_node.log; exit 1; \
	fi
	@grep -h "DONE\|failed assertion" $(COMPARE_CARRY_DIR)/prove.log $(COMPARE_CARRY_DIR)/sign_node.log
	@echo "proof-compare-carry: proof passed, sign node failed as expected"

# $(call proof_pass,DIR,SBY_FILE,TASK,TARGET) runs one task of a proof, which must pass by k-induction.
define proof_pass
	$(PROOF_ENV) $(SBY_EXE) -j $(PROOF_JOBS) -f -d $(1) $(2) $(3) > $(1).log 2>&1 || { tail -20 $(1).log; exit 1; }
	@read status rest < $(1)/status && test "$$status" = PASS && grep -q "successful proof by k-induction" $(1).log \
	    || { echo "$(4): $(1) did not pass"; tail -20 $(1).log; exit 1; }
endef

# $(call proof_pass_pdr,DIR,SBY_FILE,TASK,TARGET) runs one task of a proof, which must pass by PDR.
define proof_pass_pdr
	$(PROOF_ENV) $(SBY_EXE) -j $(PROOF_JOBS) -f -d $(1) $(2) $(3) > $(1).log 2>&1 || { tail -20 $(1).log; exit 1; }
	@read status rest < $(1)/status && test "$$status" = PASS && grep -q "engine_0 (abc pdr) returned PASS" $(1).log \
	    || { echo "$(4): $(1) did not pass"; tail -20 $(1).log; exit 1; }
endef

# $(call proof_fail,DIR,SBY_FILE,TASK,ASSERTION,TARGET) runs one bounded task on a bad input, which must fail
# through the named assertion alone.
define proof_fail
	$(PROOF_ENV) $(SBY_EXE) -j $(PROOF_JOBS) -f -d $(1) $(2) $(3) > $(1).log 2>&1; rc=$$?; \
	read status rest < $(1)/status; \
	if [ $$rc -ne 2 ] || [ "$$status" != FAIL ] || ! grep -q "failed assertion $(4) " $(1).log; then \
	    echo "$(5): $(1) did not fail through $(4) (exit $$rc, status $$status)"; tail -20 $(1).log; exit 1; \
	fi
endef

# PARTIAL SUM LOAD
# Mutant 21 of the top's sign-off, the partial sum's loaded flag held at one, and mutant 19 of the release
# 1.0 draw, its clock gate held open. Each changes the partial sum only while the look-ahead's coefficient
# copies are all zero, and with zero copies the look-ahead gives the same result for any partial sum from
# 0 to 15.
# The zero copy check runs by PDR. Since release 1.1 each branch selects its lag-2 terms from its
# predecessor's, and k-induction on all 32 branches did not finish within 15 minutes.
PARTIAL_LOAD_SRC = tests/proofs/partial_load
PARTIAL_LOAD_DIR = $(PROOF_DIR)/partial_load

.PHONY: proof-partial-load
proof-partial-load:
	rm -rf $(PARTIAL_LOAD_DIR)
	mkdir -p $(PARTIAL_LOAD_DIR)
	python3 $(PARTIAL_LOAD_SRC)/write_probes.py $(PROOF_RTL)/tile $(PARTIAL_LOAD_DIR)/probes
	$(call proof_pass,$(PARTIAL_LOAD_DIR)/open_gate,$(PARTIAL_LOAD_SRC)/prove.sby,open_gate,$@)
	$(call proof_pass,$(PARTIAL_LOAD_DIR)/stuck_loaded,$(PARTIAL_LOAD_SRC)/prove.sby,stuck_loaded,$@)
	$(call proof_pass_pdr,$(PARTIAL_LOAD_DIR)/zero_copy,$(PARTIAL_LOAD_SRC)/zero_copy.sby,prove,$@)
	@# Bad inputs: the look-ahead on an open gate, and a partial sum of 16
	$(call proof_fail,$(PARTIAL_LOAD_DIR)/ungated_open_gate,$(PARTIAL_LOAD_SRC)/ungated.sby,open_gate,partial_load_check.partial_match,$@)
	$(call proof_fail,$(PARTIAL_LOAD_DIR)/ungated_stuck_loaded,$(PARTIAL_LOAD_SRC)/ungated.sby,stuck_loaded,partial_load_check.partial_match,$@)
	$(call proof_fail,$(PARTIAL_LOAD_DIR)/wide_partial,$(PARTIAL_LOAD_SRC)/zero_copy.sby,wide_partial,zero_copy_check.corrected_expected,$@)
	@grep -h "DONE\|failed assertion" $(PARTIAL_LOAD_DIR)/*.log
	@echo "proof-partial-load: proofs passed, bad inputs failed as expected"

# REGISTER PORT STATUS
# Mutant 102 of the top's sign-off: the register port loads its status in every cycle. The agent reads
# the tile's status only with a response, so the agent and the register port are proved together.
REGISTER_STATUS_SRC = tests/proofs/register_status
REGISTER_STATUS_DIR = $(PROOF_DIR)/register_status

.PHONY: proof-register-status
proof-register-status:
	rm -rf $(REGISTER_STATUS_DIR)
	mkdir -p $(REGISTER_STATUS_DIR)
	python3 $(REGISTER_STATUS_SRC)/write_probes.py $(PROOF_RTL)/tile $(REGISTER_STATUS_DIR)/probes
	$(call proof_pass,$(REGISTER_STATUS_DIR)/prove,$(REGISTER_STATUS_SRC)/prove.sby,,$@)
	@# Bad input: the tile's status pins watched as well
	$(call proof_fail,$(REGISTER_STATUS_DIR)/status_watched,$(REGISTER_STATUS_SRC)/status_watched.sby,,register_status_check.status_match,$@)
	@grep -h "DONE\|failed assertion" $(REGISTER_STATUS_DIR)/*.log
	@echo "proof-register-status: proof passed, watched status failed as expected"

# ALL PROOFS
.PHONY: proofs
proofs: proof-lms-reset proof-compare-carry proof-partial-load proof-register-status
