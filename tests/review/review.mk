# REVIEW TESTS
# The design review's benches, one a line in tests/review/tests.list. Each must end with REVIEW PASS and exit 0.
# review-bad-inputs runs each with +bad, a deliberately wrong expectation, and each must then fail.
ifndef SIM
include tools/tools.mk
endif
ifndef simulate
include tools/sim.mk
endif

REVIEW_DIR ?= build/checks/review
REVIEW_LIST := tests/review/tests.list
REVIEW_TILE_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/gvd_tile.json"))["files"]))')
REVIEW_TOP_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The tap sweep's cases come from the reference model at run time and are not kept.
.PHONY: review-cases review-tests review-bad-inputs
review-cases:
	@mkdir -p $(REVIEW_DIR)/logs
	python3 -B tests/review/gen_taps_cases.py $(REVIEW_DIR)/cases > $(REVIEW_DIR)/cases.log 2>&1 \
	    || { tail -20 $(REVIEW_DIR)/cases.log; exit 1; }
	printf '%s\n' $(REVIEW_TILE_FILES) tb/cells/ICGx1_ASAP7_75t_R.sv > $(REVIEW_DIR)/tile.f
	printf '%s\n' $(REVIEW_TOP_FILES) tb/cells/ICGx1_ASAP7_75t_R.sv tb/cells/fakeregfile_128x64.sv > $(REVIEW_DIR)/top.f
	printf '%s\n' $(REVIEW_TOP_FILES) rtl/common/gvd_sram_64x64.sv tb/cells/ICGx1_ASAP7_75t_R.sv \
	    tb/cells/fakeregfile_128x64.sv tb/cells/fakeregfile_64x64.sv > $(REVIEW_DIR)/fifo64.f

# $(call review_run,EXTRA,VERDICT) runs every listed test with EXTRA arguments; VERDICT pass wants each to
# pass, fail wants each to fail.
define review_run
	@passed=0; failed=0; \
	while read -r name design bench top arguments; do \
	    case "$$name" in ''|'#'*) continue ;; esac; \
	    arguments=$$(echo "$$arguments" | sed 's#@CASES@#$(REVIEW_DIR)/cases#g'); \
	    { cat $(REVIEW_DIR)/$$design.f; echo $$bench; } > $(REVIEW_DIR)/$$name.f; \
	    log=$(REVIEW_DIR)/logs/$$name$(if $(1),.bad).log; \
	    start=$$(date +%s); \
	    $(call simulate,$(REVIEW_DIR)/$$name.f,$$top,$$arguments $(1)) > $$log 2>&1 < /dev/null; rc=$$?; \
	    seconds=$$(( $$(date +%s) - start )); \
	    if [ $$rc -eq 0 ] && grep -q "^REVIEW PASS" $$log; then verdict=pass; \
	    elif [ $$rc -ne 0 ] && grep -q "^REVIEW FAIL" $$log; then verdict=fail; \
	    else verdict=broken; fi; \
	    if [ $$verdict = $(2) ]; then passed=$$((passed + 1)); echo "ok      $$name ($$verdict, $$seconds s)"; \
	    else failed=$$((failed + 1)); echo "FAILED  $$name ($$verdict, $$seconds s, exit $$rc, see $$log)"; fi; \
	done < $(REVIEW_LIST); \
	echo "$$passed as expected, $$failed not"; \
	test $$failed -eq 0 -a $$passed -gt 0
endef

review-tests: review-cases
	$(call review_run,,pass)

review-bad-inputs: review-cases
	$(call review_run,+bad,fail)
