# Lambare-PIM bank compute block

BUILD := build
PYTHON ?= python3
LEVELS := pim_bank_pair pim_channel

.PHONY: all kit synth equiv early test sim signoff clean
all: synth

include tools/tools.mk

# Content stamps
# A stage reruns when the content of its inputs or settings changes, never
# for a date alone: the stamp file is rewritten only when its sums differ.
# $(call content_stamp,FILES,SETTINGS)
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# Design files, as the sign-off configuration lists them
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
bench_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' designs/$(1).json)

# Kit
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(KIT_DIR)/lib/NLDM
MACRO_LIBS_LIST := $(BUILD)/kit/macro_libs.txt
MACRO_LEFS_LIST := $(BUILD)/kit/macro_lefs.txt

$(BUILD)/kit/inputs.sum: FORCE
	$(call content_stamp,flow/kit/macros.py $(wildcard $(KIT_DIR)/lef/*.lef) $(wildcard $(KIT_LIB_DIR)/fake*.lib),$(KIT_DIR))

$(MACRO_LIBS_LIST) $(MACRO_LEFS_LIST) &: $(BUILD)/kit/inputs.sum
	$(PYTHON) flow/kit/macros.py --platform $(KIT_DIR) --out $(BUILD)/kit

# Sequential views for our own timing sessions
$(BUILD)/kit/liberty.sum: FORCE
	$(call content_stamp,flow/kit/clock_gate_arcs.py $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_*.lib),$(KIT_DIR))

$(BUILD)/kit/liberty/done: $(BUILD)/kit/liberty.sum
	$(PYTHON) flow/kit/clock_gate_arcs.py --platform $(KIT_DIR) --out $(BUILD)/kit/liberty
	@touch $@

kit: $(MACRO_LIBS_LIST) $(MACRO_LEFS_LIST) $(BUILD)/kit/liberty/done

# Synthesis libraries: the slow corner, LVT and RVT only, so that the SLVT
# share stays far under its limit; the macros' views come last.
SYNTH_VT ?= LVT RVT
SLOW_LIBS := $(foreach vt,$(SYNTH_VT), \
    $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
macro_libs = $(shell cat $(MACRO_LIBS_LIST) 2>/dev/null)

# Synthesis
# The top keeps the hardened partition as an instance.
synth_files = $(call design_files,$(1))
BLACKBOXES_pim_bank_pair :=
BLACKBOXES_pim_channel := pim_bank_pair

define synth_level
$(BUILD)/$(1)/synth/inputs.sum: FORCE | $(MACRO_LIBS_LIST)
	$$(call content_stamp,$$(call synth_files,$(1)) constraints/$(1).func.sdc tools/synth.tcl designs/$(1).json $(MACRO_LIBS_LIST) $$(SLOW_LIBS) $$(macro_libs),"$$(TOOL_VERSIONS)" $$(SYNTH_EFFORT) $$(BLACKBOXES_$(1)))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth/inputs.sum
	$$(call synthesize,$(1),$$(call synth_files,$(1)),$$(strip $$(SLOW_LIBS) $$(macro_libs)),constraints/$(1).func.sdc,$$@,$(BUILD)/$(1)/synth,$$(BLACKBOXES_$(1)))

synth-$(1): $(BUILD)/$(1)/synth.v

equiv-$(1): $(BUILD)/$(1)/synth.v
	$$(call prove_equal,$(1),$$(call synth_files,$(1)),$$(strip $$(SLOW_LIBS) $$(macro_libs)),$(BUILD)/$(1)/synth.v,$(BUILD)/$(1)/synth/stages,$(BUILD)/$(1)/equiv,$$(BLACKBOXES_$(1)))

early-$(1): $(BUILD)/$(1)/synth.v
	signoff run signoff/$(1).toml --early $(BUILD)/$(1)/synth.v -j $(THREADS)

.PHONY: synth-$(1) equiv-$(1) early-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call synth_level,$(level))))

BLOCK ?= $(LEVELS)
synth: $(foreach level,$(BLOCK),synth-$(level))
equiv: $(foreach level,$(BLOCK),equiv-$(level))
early: $(foreach level,$(BLOCK),early-$(level))

# Testbench
# The bench runs in Verilator through the sign-off command, as CI runs it.
test:
	signoff run signoff/pim_channel.toml --only lock,design,bench -j $(THREADS)

# The same bench in the four-state simulator: make sim TEST=workload SEED=1
TEST ?= workload
SEED ?= 1
ICG_MODEL := $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
sim:
	$(call simulate,pim_channel_tb,$(call design_files,pim_channel) models/fakeram7_128x64.sv $(ICG_MODEL) $(call bench_files,pim_channel),+test=$(TEST),$(SEED),$(BUILD)/sim)

# Layout stages
# Each level's block.mk adds its stage results as prerequisites of these
# targets, partition first, so that the top finds the partition's views.
LAYOUT_STAGES := floorplan place cts route final
.PHONY: $(LAYOUT_STAGES)
$(LAYOUT_STAGES):
	@$(if $^,echo "make $@: done",echo "make $@: no level has this stage yet"; exit 1)

-include flow/pim_bank_pair/block.mk
-include flow/pim_channel/block.mk

# Project checks outside the sign-off command
include checks/checks.mk
include formal/mutants/mutants.mk

# Sign-off outputs of each level, where signoff run puts them
SIGNOFF_DIR ?= $(BUILD)/signoff

# Flat timing across the hierarchy
# The top's netlist holds the partition as a module, and every copy gets the
# partition's own parasitics. Both levels come from their sign-off runs, which
# must have judged the layouts that the flow holds now. FLAT_SOURCE=flow takes
# the flow's final netlists and extraction instead.
include tools/flat.mk

FLAT_SOURCE ?= signoff
FLAT_DIR ?= $(BUILD)/flat
FLAT_KIT ?= $(BUILD)/kit
FLAT_TOP ?= pim_channel
FLAT_PARTITION ?= pim_bank_pair
FLAT_COPIES ?= 8
FLAT_CORNERS ?= SS FF
FLAT_MODES ?= $(call sdc_modes,$(FLAT_TOP))
ifeq ($(FLAT_SOURCE),flow)
FLAT_TOP_NETLIST ?= $(BUILD)/pim_channel/final.v
FLAT_PARTITION_NETLIST ?= $(BUILD)/pim_bank_pair/eco.v
FLAT_TOP_SPEF ?= $(BUILD)/pim_channel/final.spef
FLAT_PARTITION_SPEF ?= $(BUILD)/pim_bank_pair/eco.spef
FLAT_LAYOUTS ?=
else
FLAT_TOP_NETLIST ?= $(SIGNOFF_DIR)/pim_channel/layout/final.v
FLAT_PARTITION_NETLIST ?= $(SIGNOFF_DIR)/pim_bank_pair/layout/final.v
FLAT_TOP_SPEF ?= $(SIGNOFF_DIR)/pim_channel/parasitics/%.spef
FLAT_PARTITION_SPEF ?= $(SIGNOFF_DIR)/pim_bank_pair/parasitics/%.spef
FLAT_LAYOUTS ?= $(SIGNOFF_DIR)/pim_bank_pair/layout/final.def=$(BUILD)/pim_bank_pair/eco.def \
    $(SIGNOFF_DIR)/pim_channel/layout/final.def=$(BUILD)/pim_channel/final.def
endif
flat_role = $(patsubst SS,slow,$(patsubst TT,typical,$(patsubst FF,fast,$(1))))

flat-timing: $(FLAT_KIT)/macro_libs.txt $(BUILD)/kit/liberty/done
	@for pair in $(FLAT_LAYOUTS); do \
	    judged=$${pair%%=*}; current=$${pair#*=}; \
	    cmp -s $$judged $$current || { echo "FAIL flat-timing: $$judged is not the layout in $$current;" \
	        "run sign-off again, or give FLAT_SOURCE=flow"; exit 1; }; \
	done
	$(call flat_timing,$(FLAT_MODES),$(FLAT_CORNERS),$(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_PARTITION_SPEF),$(FLAT_KIT),$(FLAT_DIR), \
	    $(PYTHON) checks/flat_timing.py --dir $(FLAT_DIR) $(foreach mode,$(filter-out %.sdc,$(FLAT_MODES)),--mode $(mode)) \
	    $(foreach corner,$(FLAT_CORNERS),--corner $(call flat_role,$(corner))) $(if $(FLAT_COPIES),--copies $(FLAT_COPIES)))

# Boundary paths of each partition port group, flat against the partition's views. Run after
# flat-timing, whose reports it reads.
FLAT_VIEW_LIB ?= $(BUILD)/pim_bank_pair/pim_bank_pair_%.lib
view-compare: $(FLAT_KIT)/macro_libs.txt $(BUILD)/kit/liberty/done
	$(call view_timing,$(FLAT_MODES),$(FLAT_CORNERS),$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_VIEW_LIB),$(FLAT_KIT),$(FLAT_DIR))
	$(PYTHON) checks/view_compare.py --dir $(FLAT_DIR) $(foreach mode,$(filter-out %.sdc,$(FLAT_MODES)),--mode $(mode)) \
	    $(foreach corner,$(FLAT_CORNERS),--corner $(call flat_role,$(corner))) | tee $(FLAT_DIR)/view_compare.txt

.PHONY: view-compare

# Views of the routed top for the logic die
include tools/views.mk

TOP_VIEWS := $(TOP_BUILD)/pim_channel.lef $(foreach role,slow typical fast,$(TOP_BUILD)/pim_channel_$(role).lib)

$(TOP_BUILD)/views.sum: FORCE $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef $(PARTITION_LIBS)
	$(call content_stamp,flow/pim_channel/views.tcl $(TOP_SETTINGS) $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef \
	    $(PARTITION_LEF) $(PARTITION_LIBS) constraints/pim_channel.func.sdc,"$(PNR_VERSION)")

$(TOP_VIEWS) &: $(TOP_BUILD)/views.sum
	$(call top_view,SS,$(TOP_BUILD)/logs/views_slow.log)
	$(call top_view,TT,$(TOP_BUILD)/logs/views_typical.log)
	$(call top_view,FF,$(TOP_BUILD)/logs/views_fast.log)

views-pim_channel: $(TOP_VIEWS)

# Hand-off views of both levels
# The parasitics are the sign-off run's where it judged the final layout, else
# the flow's own extraction; the manifest says which.
HANDOFF_DIR ?= $(BUILD)/handoff

# $(call handoff_level,LEVEL,FOLDER,GDS,NETLIST,DEF,SPEF)
handoff_level = --file $(1) $(1).gds $(3) --file $(1) $(1).lef $(2)/$(1).lef \
    $(foreach role,slow typical fast,--file $(1) $(1)_$(role).lib $(2)/$(1)_$(role).lib) \
    --file $(1) $(1).v $(4) \
    --spef $(1) $(SIGNOFF_DIR)/$(1) $(5) $(6)

# Stand-alone constraints
# Our SDCs place the port budgets with the sign-off helper, which measures the
# layout's clock arrival in the session. The hand-off gets them with those
# arrivals written in, measured on the hand-off's own netlist and parasitics,
# one file for each mode and corner because the arrival differs by corner.
STA ?= sta
HANDOFF_WORK ?= $(BUILD)/handoff_sdc
HANDOFF_CORNERS ?= SS TT FF
HANDOFF_VIEWS_pim_channel = $(HANDOFF_DIR)/pim_bank_pair/pim_bank_pair_$$role.lib
HANDOFF_BLOCKS_pim_channel := pim_bank_pair

# $(call standalone_sdc,LEVEL)
define standalone_sdc
	@set -- $(call sdc_modes,$(1)); \
	while [ $$# -ge 2 ]; do \
	    mode=$$1; sdc=$$2; shift 2; \
	    base=$(HANDOFF_WORK)/$(1).$$mode.base.sdc; \
	    $(PYTHON) flow/lib/standalone_sdc.py base $$sdc --out $$base --clocks $$base.clocks || exit 1; \
	    for corner in $(HANDOFF_CORNERS); do \
	        role=$$(echo $$corner | sed 's/SS/slow/;s/TT/typical/;s/FF/fast/'); \
	        spef=$(HANDOFF_DIR)/$(1)/$(1)_$$role.spef; [ -f $$spef ] || spef=$(HANDOFF_DIR)/$(1)/$(1).spef; \
	        arrivals=$(HANDOFF_WORK)/$(1).$$mode.$$role.arrivals; \
	        KIT_DIR=$(BUILD)/kit ARRIVAL_TOP=$(1) ARRIVAL_CORNER=$$corner ARRIVAL_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v \
	            ARRIVAL_SPEF=$$spef ARRIVAL_SDC=$$base ARRIVAL_CLOCKS="$$(cat $$base.clocks)" ARRIVAL_OUT=$$arrivals \
	            ARRIVAL_VIEWS="$(HANDOFF_VIEWS_$(1))" ARRIVAL_BLOCKS="$(HANDOFF_BLOCKS_$(1))" \
	            $(STA) -no_splash -exit flow/lib/clock_arrival.tcl > $$arrivals.log 2>&1 \
	            || { tail -5 $$arrivals.log; exit 1; }; \
	        grep -h "^clock arrival" $$arrivals.log; \
	        name=$(1).$$mode.$$role.sdc; \
	        $(PYTHON) flow/lib/standalone_sdc.py write $$sdc --arrivals $$arrivals \
	            --layout "the hand-off's $(1).v and $$(basename $$spef)" --out $(HANDOFF_DIR)/$(1)/$$name || exit 1; \
	        generated="$$generated --generated $(1) $$name $$sdc"; \
	    done; \
	done; \
	$(PYTHON) flow/lib/handoff.py --out $(HANDOFF_DIR) --append $$generated
endef

handoff: final-pim_bank_pair final-pim_channel views-pim_channel
	$(PYTHON) flow/lib/handoff.py --out $(HANDOFF_DIR) \
	    $(call handoff_level,pim_bank_pair,$(PAIR_BUILD),$(PAIR_BUILD)/eco.gds,$(PAIR_BUILD)/eco.v,$(PAIR_BUILD)/eco.def,$(PAIR_BUILD)/eco.spef) \
	    $(call handoff_level,pim_channel,$(TOP_BUILD),$(TOP_BUILD)/final.gds,$(TOP_BUILD)/final.v,$(TOP_BUILD)/final.def,$(TOP_BUILD)/final.spef)
	$(MAKE) --no-print-directory handoff-sdc

handoff-sdc: $(MACRO_LIBS_LIST) $(BUILD)/kit/liberty/done
	@rm -rf $(HANDOFF_WORK) && mkdir -p $(HANDOFF_WORK)
	$(call standalone_sdc,pim_bank_pair)
	$(call standalone_sdc,pim_channel)

# Read-back of the hand-off set
# Two copies of the top link against its LEF and Liberty, and each level's
# stand-alone SDC must give the sign-off run's worst setup and hold slack.
HANDOFF_CHECK_DIR ?= $(BUILD)/handoff_check
HANDOFF_CHECK_CORNERS ?= SS FF

handoff-check: $(MACRO_LIBS_LIST) $(BUILD)/kit/liberty/done
	$(PYTHON) checks/handoff.py --handoff $(HANDOFF_DIR) --signoff $(SIGNOFF_DIR) --kit $(BUILD)/kit \
	    --work $(HANDOFF_CHECK_DIR) --report $(HANDOFF_CHECK_DIR)/report.txt --block pim_channel --partition pim_bank_pair \
	    $(foreach level,$(LEVELS),$(shell $(PYTHON) -c 'import sys, tomllib; print(" ".join("--mode $(level) " + mode["name"] + " " + sdc for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"] for sdc in mode["sdc"]))' signoff/$(level).toml)) \
	    $(foreach corner,$(HANDOFF_CHECK_CORNERS),--corner $(corner)) --sta $(STA)

.PHONY: flat-timing views-pim_channel handoff handoff-sdc handoff-check

# Sign-off of every level
# Both levels are rebuilt to GDS, partition first, ECOs included. Then each
# level gets one whole sign-off run at a time, and the project's own checks run
# on the routed layouts and final netlists whatever the verdicts were. Only
# SIGNOFF PASS at every level and a pass of every check sign the design off.
# While the wiring is tested, SIGNOFF_ONLY narrows the runs to some groups,
# SIGNOFF_BUILD= leaves the layouts as they stand and SIGNOFF_DIR moves the
# runs' outputs.
SIGNOFF_BUILD ?= final-pim_bank_pair final-pim_channel
SIGNOFF_ONLY ?=
SIGNOFF_CHECKS := check-floorplan check-scan check-xprop flat-timing
SIGNOFF_CHECK_INPUTS := CHECK_PARTITION_DEF=$(PAIR_BUILD)/eco.def CHECK_TOP_DEF=$(TOP_BUILD)/final.def \
    CHECK_PARTITION_NETLIST=$(PAIR_BUILD)/eco.v CHECK_TOP_NETLIST=$(TOP_BUILD)/final.v SIGNOFF_DIR=$(SIGNOFF_DIR)

signoff:
	@failed=0; built=1; summary=""; \
	record() { summary="$$summary$$(printf '%-24s %s' "$$1" "$$2")\n"; }; \
	for target in $(SIGNOFF_BUILD); do \
	    echo "== $$target"; \
	    if $(MAKE) --no-print-directory $$target; then record $$target pass; \
	    else record $$target FAIL; failed=1; built=0; break; fi; \
	done; \
	for level in $(LEVELS); do \
	    if [ $$built = 0 ]; then record signoff-$$level "not run"; continue; fi; \
	    echo "== signoff-$$level"; \
	    mkdir -p $(SIGNOFF_DIR); \
	    signoff run signoff/$$level.toml $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY)) --out $(SIGNOFF_DIR)/$$level \
	        -j $(THREADS) 2>&1 | tee $(SIGNOFF_DIR)/$$level.log; \
	    verdict=$$(tail -1 $(SIGNOFF_DIR)/$$level.log | sed -n 's/^SIGNOFF \([A-Z]*\).*/\1/p'); \
	    record signoff-$$level "$${verdict:-FAIL, no verdict}"; \
	    [ "$$verdict" = PASS ] || failed=1; \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
	    if [ $$built = 0 ]; then record $$check "not run"; continue; fi; \
	    echo "== $$check"; \
	    if $(MAKE) --no-print-directory $$check $(SIGNOFF_CHECK_INPUTS); then record $$check pass; \
	    else record $$check FAIL; failed=1; fi; \
	done; \
	printf "\nSign-off steps\n$$summary"; \
	if [ $$failed = 0 ]; then echo "make signoff: PASS, signed off"; else echo "make signoff: FAIL, not signed off"; fi; \
	exit $$failed

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth $(BUILD)/$(level)/synth.v $(BUILD)/$(level)/equiv) $(BUILD)/kit $(BUILD)/sim

# Continuous integration
# make ci runs these steps in order, stops at the first that fails and prints the time of each.
include tools/ci.mk

CI_BUILD := $(BUILD)/ci
CI_STEPS := $(foreach level,$(LEVELS),ci-bench-$(level)) $(foreach level,$(LEVELS),ci-mutants-$(level)) \
    ci-synth-$(PAIR) ci-place-$(PAIR) ci-gate-$(PAIR) ci-equiv-$(PAIR) \
    ci-early-$(PAIR) ci-synth-pim_channel ci-early-pim_channel \
    ci-floorplan-$(PAIR) ci-tests

ci:
	@failed=""; summary=""; begin=$$(date +%s); \
	for step in $(CI_STEPS); do \
	    if [ -n "$$failed" ]; then \
	        summary="$$summary$$(printf '%-28s %-8s' $$step 'not run')\n"; \
	        continue; \
	    fi; \
	    echo "== $$step"; \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then result=pass; else result=FAIL; failed=$$step; fi; \
	    summary="$$summary$$(printf '%-28s %-8s %6d s' $$step $$result $$(($$(date +%s) - start)))\n"; \
	done; \
	printf "\nCI steps\n$$summary"; \
	printf '%-28s %-8s %6d s\n' total "$${failed:+FAIL}" $$(($$(date +%s) - begin)); \
	test -z "$$failed"

# Every mode of a level, as its sign-off configuration lists them: mode name, then SDC
sdc_modes = $(shell $(PYTHON) -c 'import sys, tomllib; print(" ".join(mode["name"] + " " + sdc for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"] for sdc in mode["sdc"]))' signoff/$(1).toml)

# Scan outputs are driven by the stitched chains, while the RTL ties them low
PAIR_SCAN_OUTPUTS := scan_out

# Mutants run only behind a bench that passes on every level, because a failing run leaves
# nothing for them to catch
define ci_level
ci-bench-$(1):
	signoff run signoff/$(1).toml --only lock,design,bench,coverage --out $(CI_BUILD)/$(1) -j $(THREADS)

ci-mutants-$(1):
	signoff run signoff/$(1).toml --only mutants --out $(CI_BUILD)/$(1).mutants -j $(THREADS)

ci-synth-$(1): $(BUILD)/$(1)/synth.v
endef
$(foreach level,$(LEVELS),$(eval $(call ci_level,$(level))))

ci-place-$(PAIR): $(PAIR_BUILD)/placed.odb $(PAIR_BUILD)/placed.def $(PAIR_BUILD)/placed.v

ci-gate-$(PAIR): $(PAIR_BUILD)/placed.odb
	$(call placement_gate,$<,$(call sdc_modes,$(PAIR)),$(BUILD)/kit,$(CI_BUILD)/gate/$(PAIR).rpt)

ci-equiv-$(PAIR): $(PAIR_BUILD)/placed.odb
	$(call equiv_netlist,$<,$(PAIR_SCAN_OUTPUTS),$(CI_BUILD)/equiv/$(PAIR)_placed.v)
	$(call prove_equal,$(PAIR),$(call synth_files,$(PAIR)),$(strip $(SLOW_LIBS) $(macro_libs)),$(CI_BUILD)/equiv/$(PAIR)_placed.v,$(PAIR_BUILD)/synth/stages,$(CI_BUILD)/equiv/$(PAIR),,$(PAIR_SCAN_OUTPUTS))

ci-early-$(PAIR): $(PAIR_BUILD)/placed.def
	signoff run signoff/$(PAIR).toml --early $< --out $(CI_BUILD)/$(PAIR).early -j $(THREADS)

ci-early-pim_channel: $(BUILD)/pim_channel/synth.v
	signoff run signoff/pim_channel.toml --early $< --out $(CI_BUILD)/pim_channel.early -j $(THREADS)

# The top's floorplan needs the partition's routed views, so CI checks the partition's alone
ci-floorplan-$(PAIR): $(PAIR_BUILD)/placed.def check-floorplan-partition

ci-tests:
	$(PYTHON) -m pytest -q tests

.PHONY: ci ci-tests $(CI_STEPS)

# Trace of one partition path in flat timing and alone, from the sign-off runs' layouts
TRACE_CORNER ?= SS
TRACE_SIDE ?= max
TRACE_FROM ?= gen_lane[19].u_lane.product[0]$$_DFF_P_/CLK
TRACE_TO ?= gen_lane[19].u_lane.accumulator[31]$$_SDFF_PP0_/D
TRACE_DIR ?= $(FLAT_DIR)/trace
flat-trace: $(FLAT_KIT)/macro_libs.txt
	$(call flat_trace,partition,$(TRACE_CORNER),$(TRACE_SIDE),$(TRACE_FROM),$(TRACE_TO),$(FLAT_PARTITION_NETLIST), \
	    ,$(subst %,$(TRACE_CORNER),$(FLAT_PARTITION_SPEF)),constraints/$(FLAT_PARTITION).func.sdc,$(TRACE_DIR)/partition_$(TRACE_CORNER).rpt)
	$(call flat_trace,flat,$(TRACE_CORNER),$(TRACE_SIDE),$(TRACE_FROM),$(TRACE_TO),$(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST), \
	    $(subst %,$(TRACE_CORNER),$(FLAT_TOP_SPEF)),$(subst %,$(TRACE_CORNER),$(FLAT_PARTITION_SPEF)),constraints/$(FLAT_TOP).func.sdc,$(TRACE_DIR)/flat_$(TRACE_CORNER).rpt)
.PHONY: flat-trace
