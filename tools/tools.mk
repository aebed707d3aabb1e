# COMMANDS OF THE TOOLS
# Every stage of the flow reaches the tools through these variables only.

SYNTH_EXE ?= gatesyn
PNR_EXE   ?= laypnr
SIM_EXE   ?= poppy
EQUIV_EXE ?= eqcheck

# THREADS
SYNTH_THREADS ?= 8
PNR_THREADS   ?= 8
SIM_THREADS   ?= 4
EQUIV_THREADS ?= 4

# Yosys-derived steps inside synthesis hang where TERM is dumb and TMPDIR is long.
TOOL_ENV = TMPDIR=/tmp TERM=xterm

# SYNTHESIS
# The longest search on the sized cells: 1.3% fewer cells than at high effort on the tile of release 1.1
# (50,655 against 51,353), in under two minutes on 8 threads.
SYNTH_EFFORT ?= max
# The design, files and constraints come in as SYNTH_* variables; see tools/synth.tcl.
SYNTH_SCRIPT = tools/synth.tcl
SYNTHESIZE   = $(TOOL_ENV) SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_EXE) $(SYNTH_SCRIPT)

# PLACE AND ROUTE
# $(PNR) SCRIPT runs one Tcl stage and exits; OpenROAD commands and variables throughout.
# Stage scripts reach the tool's own commands through the procedures in tools/pnr_hooks.tcl.
PNR = $(TOOL_ENV) PNR_HOOKS=tools/pnr_hooks.tcl $(PNR_EXE) -exit -no_splash -threads $(PNR_THREADS)

# SIMULATION
# $(SIM) -f FILES.f --top TB compiles and runs in four states; exit 1 on $$error.
SIM = $(TOOL_ENV) $(SIM_EXE) sim --threads $(SIM_THREADS)

# EQUIVALENCE
# $(EQUIV_REF) writes the word-level reference of the RTL; $(EQUIV) --config JOB proves a netlist,
# with the thread count written into the job as 'threads: $(EQUIV_THREADS)'.
EQUIV_REF = $(TOOL_ENV) $(SYNTH_EXE) ref --threads $(EQUIV_THREADS)
EQUIV     = $(TOOL_ENV) $(EQUIV_EXE)
