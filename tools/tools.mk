# Tool commands and the recipes that call them

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

THREADS ?= 4
SYNTH_EFFORT ?= high

comma := ,
empty :=
space := $(empty) $(empty)

# Versions, so that a new tool reruns its stages
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>/dev/null | head -1; $(EQUIV) --version 2>/dev/null | head -1)

# Synthesis
# $(call synthesize,TOP,FILES,LIBS,SDC,NETLIST,REPORTS,BLACKBOXES)
define synthesize
	@mkdir -p $(6)
	$(SYNTH) tools/synth.tcl top=$(1) "files=$(2)" "libs=$(3)" sdc=$(4) \
	    netlist=$(5) reports=$(6) "blackbox=$(7)" threads=$(THREADS) effort=$(SYNTH_EFFORT) \
	    > $(6)/synth.log 2>&1 || { tail -20 $(6)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(6)/synth.log
	@cat $(6)/summary.txt
endef

# Equivalence of a netlist with the RTL
# The checker refuses inputs behind a link or in its working folder, so the
# job runs in the real build folder with copies one folder below. Outputs
# that only the layout drives (REMOVED_PORTS) are taken off the reference,
# and the netlist must come without them too.
# $(call prove_equal,TOP,FILES,LIBS,NETLIST,STAGES,WORKDIR,BLACKBOXES[,REMOVED_PORTS])
define prove_equal
	@rm -rf $(6) && mkdir -p $(6)/in
	$(SYNTH) ref --top $(1) $(foreach lib,$(3),--lib $(lib)) $(foreach box,$(7),--blackbox $(box)) \
	    $(foreach port,$(8),--remove-port $(port)) --ignore-assertions --findings $(6)/in/ref.found -o $(6)/in/ref.v $(2) > $(6)/ref.log 2>&1 \
	    || { tail -20 $(6)/ref.log; exit 1; }
	cp $(4) $(6)/in/netlist.v
	cp -r $(5) $(6)/in/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/netlist.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: $(1)" \
	    "verilog_design2_top: $(1)" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(strip $(3)))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: [$(subst $(space),$(comma) ,$(strip $(EQUIV_CLOCKS_$(1))))]" \
	    $(if $(word 2,$(EQUIV_CLOCKS_$(1))),"control_rule: off") \
	    "constants: {scan_en: 0}" \
	    "hints: ['in/stages']" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: 3600" \
	    "report_json: report.json" \
	    "log_file: equiv.log" > $(6)/job.yaml
	cd $$(realpath $(6)) && $(EQUIV) --config job.yaml
endef

EQUIV_CLOCKS_pim_bank_pair := clk
EQUIV_CLOCKS_pim_channel := clk ring_clk

# Simulation of the testbench
# $(call simulate,TOP,FILES,PLUSARGS,SEED,WORKDIR)
define simulate
	@mkdir -p $(5)
	$(SIM) sim --top $(1) --seed $(4) --threads $(THREADS) --cache $(5) $(2) $(3)
endef

# Layout recipes of each level
-include tools/pnr.mk
-include tools/pnr_top.mk

# Proofs of the surviving mutants
include tools/mutants.mk

# Equivalence of two RTL sources
include tools/rtl_equal.mk

# ECO stages
include tools/eco.mk
