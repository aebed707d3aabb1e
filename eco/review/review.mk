# ECO REVIEW TESTS
# The benches of the release 1.2 review, one a line in eco/review/tests.list, on the patched sources of
# $(ECO_SRC). Each must end with REVIEW PASS and exit 0, and each must fail under +bad. The netlist
# bench runs on the ECO tile's routed netlist.
ifndef SIM
include tools/tools.mk
endif
ifndef simulate
include tools/sim.mk
endif

ECO_REVIEW_DIR ?= build/eco/review
ECO_REVIEW_LIST := eco/review/tests.list
ECO_REVIEW_TILE_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/gvd_tile.json"))["files"]))')
ECO_REVIEW_TOP_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO_REVIEW_NETLIST := build/eco/gvd_tile/final.v

.PHONY: eco-review-lists eco-review-tests eco-review-bad-inputs
# The routed netlist is not rebuilt from here, because that runs the whole ECO flow.
eco-review-lists: $(ECO_SRC)/done $(CELL_MODELS)
	@test -f $(ECO_REVIEW_NETLIST) || { echo "$(ECO_REVIEW_NETLIST) is missing: make tile-eco first"; exit 1; }
	@mkdir -p $(ECO_REVIEW_DIR)/logs
	printf '%s\n' $(addprefix $(ECO_SRC)/,$(ECO_REVIEW_TILE_FILES) tb/cells/ICGx1_ASAP7_75t_R.sv) > $(ECO_REVIEW_DIR)/tile.f
	printf '%s\n' $(addprefix $(ECO_SRC)/,$(ECO_REVIEW_TOP_FILES) tb/cells/ICGx1_ASAP7_75t_R.sv tb/cells/fakeregfile_64x64.sv) \
	    > $(ECO_REVIEW_DIR)/top.f
	printf '%s\n' $(CELL_MODELS) $(ECO_REVIEW_NETLIST) > $(ECO_REVIEW_DIR)/netlist.f

# $(call eco_review_run,EXTRA,VERDICT) runs every listed bench with EXTRA arguments; VERDICT pass wants
# each to pass, fail wants each to fail.
define eco_review_run
	@passed=0; failed=0; \
	while read -r name design bench top arguments; do \
	    case "$$name" in ''|'#'*) continue ;; esac; \
	    { cat $(ECO_REVIEW_DIR)/$$design.f; echo $$bench; } > $(ECO_REVIEW_DIR)/$$name.f; \
	    log=$(ECO_REVIEW_DIR)/logs/$$name$(if $(1),.bad).log; \
	    start=$$(date +%s); \
	    if [ $$design = netlist ]; then \
	        $(call simulate_netlist,$(ECO_REVIEW_DIR)/$$name.f,$$top,$$arguments $(1)) > $$log 2>&1 < /dev/null; rc=$$?; \
	    else \
	        $(call simulate,$(ECO_REVIEW_DIR)/$$name.f,$$top,$$arguments $(1)) > $$log 2>&1 < /dev/null; rc=$$?; \
	    fi; \
	    seconds=$$(( $$(date +%s) - start )); \
	    if [ $$rc -eq 0 ] && grep -q "^REVIEW PASS" $$log; then verdict=pass; \
	    elif [ $$rc -ne 0 ] && grep -q "^REVIEW FAIL" $$log; then verdict=fail; \
	    else verdict=broken; fi; \
	    if [ $$verdict = $(2) ]; then passed=$$((passed + 1)); echo "ok      $$name ($$verdict, $$seconds s)"; \
	    else failed=$$((failed + 1)); echo "FAILED  $$name ($$verdict, $$seconds s, exit $$rc, see $$log)"; fi; \
	done < $(ECO_REVIEW_LIST); \
	echo "$$passed as expected, $$failed not"; \
	test $$failed -eq 0 -a $$passed -gt 0
endef

eco-review-tests: eco-review-lists
	$(call eco_review_run,,pass)

eco-review-bad-inputs: eco-review-lists
	$(call eco_review_run,+bad,fail)
