# EQUIVALENCE OF A LEVEL'S LAST NETLIST WITH ITS RTL
# $(eval $(call level_equiv,PREFIX,DESIGN,NETLIST,CLOCKS,BLACKBOXES,MACRO_LIBS)) defines PREFIX-equiv.
# netlist_equiv takes four more: the RTL files, the synthesis hints, the folder's name under
# build/checks/equiv and, optionally, an active-low reset from which the run starts.
# The reference is the RTL of $(DESIGN)_RTL with $(DESIGN)_PARAMS; hardened blocks stay black boxes on
# both sides and SRAMs are compared at their pins. Scan is held off (scan_en at 0) and scan_out is taken
# off both sides, since the RTL ties it low.
# eqcheck refuses a path through a symbolic link and inputs in its working folder, so it runs in the
# real folder behind build/ with its inputs one folder below. Only exit 0 passes: 2 is no answer.

EQUIV_WALL_S ?= 3600

define netlist_equiv
.PHONY: $(1)-equiv
$(1)-equiv: $(3)
	rm -rf build/checks/equiv/$(9)
	mkdir -p build/checks/equiv/$(9)/in
	$$(EQUIV_REF) --top $(2) $$(foreach lib,$$(SLOW_LIBS) $(6),--lib $$(lib)) \
	    $$(foreach box,$(5),--blackbox $$(box)) $$(foreach param,$$($(2)_PARAMS),-G $$(param)) \
	    --remove-port scan_out --findings build/checks/equiv/$(9)/in/findings.txt \
	    -o build/checks/equiv/$(9)/in/ref.v $(7) > build/checks/equiv/$(9)/ref.log 2>&1 \
	    || (tail -20 build/checks/equiv/$(9)/ref.log; exit 1)
	python3 scripts/drop_ports.py $(3) $(2) build/checks/equiv/$(9)/in/net.v --port scan_out
	cp -r $(8) build/checks/equiv/$(9)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: $(2)"; \
	  echo "verilog_design2_top: $(2)"; \
	  echo "liberty_files: [$$(subst $$(space),$$(comma) ,$$(strip $$(SLOW_LIBS) $(6)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$$(subst $$(space),$$(comma) ,$(strip $(4)))]"; \
	  $$(if $$(word 2,$(4)),echo "control_rule: off";) \
	  echo "constants: {scan_en: 0}"; \
	  $$(if $(10),echo "reset: {$(10): 0}"; echo "reset_cycles: 2";) \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $$(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $$(EQUIV_WALL_S)"; \
	  echo "report_json: report.json"; \
	} > build/checks/equiv/$(9)/job.yaml
	cd $$$$(realpath build/checks/equiv/$(9)) && $$(EQUIV) --config job.yaml > equiv.log 2>&1 \
	    || (tail -20 equiv.log; exit 1)
	@tail -1 build/checks/equiv/$(9)/equiv.log
endef

# A level's own: its RTL, its synthesis hints and its own folder.
define level_equiv
$$(eval $$(call netlist_equiv,$(1),$(2),$(3),$(4),$(5),$(6),$$($(2)_RTL),build/$(2)/synth/stages,$(2)))
endef


comma := ,
space := $(empty) $(empty)
