# Lambare-PIM bank compute block

BUILD := build
PYTHON ?= python3
LEVELS := pim_bank_pair pim_channel

# Speed grade: none for the 1,066 MHz grade of releases 1.0 to 1.2, 9600 for release 2.0 at
# 1,200 MHz (grade/grade.mk). One flow serves both: the grade names the levels' designs,
# constraints and build folders, and the layout scripts read it for their few settings that differ.
GRADE ?=
GRADES := 9600
ifneq ($(filter-out $(GRADES),$(GRADE)),)
$(error GRADE=$(GRADE) is not a speed grade: give one of $(GRADES), or none)
endif
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
GRADE_BUILD := $(BUILD)$(if $(GRADE),/$(GRADE))
# The grade's sources, a patched copy that grade/grade.mk makes
GRADE_SRC_DONE := $(if $(GRADE),$(GRADE_BUILD)/src/done)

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
# share stays far under its limit; the macros' views come last. The 9600 grade sets its own
# (grade/grade.mk).
SYNTH_VT_ ?= LVT RVT
SYNTH_VT_9600 ?= LVT RVT
SYNTH_VT ?= $(SYNTH_VT_$(GRADE))
SLOW_LIBS := $(foreach vt,$(SYNTH_VT), \
    $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
macro_libs = $(shell cat $(MACRO_LIBS_LIST) 2>/dev/null)

# Synthesis
# The top keeps the hardened partition as an instance. Each grade synthesizes the files that its
# levels' designs list, with the constraints of its own.
synth_files = $(call design_files,$(1)$(GRADE_SUFFIX))
synth_sdc = constraints/$(1)$(GRADE_SUFFIX).func.sdc
BLACKBOXES_pim_bank_pair :=
BLACKBOXES_pim_channel := pim_bank_pair

define synth_level
$(GRADE_BUILD)/$(1)/synth/inputs.sum: FORCE $(GRADE_SRC_DONE) | $(MACRO_LIBS_LIST)
	$$(call content_stamp,$$(call synth_files,$(1)) $(call synth_sdc,$(1)) tools/synth.tcl designs/$(1)$(GRADE_SUFFIX).json $(MACRO_LIBS_LIST) $$(SLOW_LIBS) $$(macro_libs),"$$(TOOL_VERSIONS)" $$(SYNTH_EFFORT) $$(BLACKBOXES_$(1)))

$(GRADE_BUILD)/$(1)/synth.v: $(GRADE_BUILD)/$(1)/synth/inputs.sum
	$$(call synthesize,$(1),$$(call synth_files,$(1)),$$(strip $$(SLOW_LIBS) $$(macro_libs)),$(call synth_sdc,$(1)),$$@,$(GRADE_BUILD)/$(1)/synth,$$(BLACKBOXES_$(1)))

synth-$(1): $(GRADE_BUILD)/$(1)/synth.v

equiv-$(1): $(GRADE_BUILD)/$(1)/synth.v
	$$(call prove_equal,$(1),$$(call synth_files,$(1)),$$(strip $$(SLOW_LIBS) $$(macro_libs)),$(GRADE_BUILD)/$(1)/synth.v,$(GRADE_BUILD)/$(1)/synth/stages,$(GRADE_BUILD)/$(1)/equiv,$$(BLACKBOXES_$(1)))

early-$(1): $(GRADE_BUILD)/$(1)/synth.v
	signoff run signoff/$(1)$(GRADE_SUFFIX).toml --early $(GRADE_BUILD)/$(1)/synth.v -j $(THREADS)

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

# Every run of release 1.2's bench at each clk period and seed, in Verilator and in the
# simulator; a case passes only in both. BENCH_SWEEP_ARGS narrows it, for example
# BENCH_SWEEP_ARGS="--periods 0.833 --seeds 1 --runs ring_xfer_reset".
BENCH_SWEEP_DIR ?= $(BUILD)/bench_sweep
BENCH_SWEEP_ARGS ?=
bench-sweep: lost-src
	$(PYTHON) checks/bench_sweep.py --src $(LOST_SRC) --work $(BENCH_SWEEP_DIR) -j $(THREADS) $(BENCH_SWEEP_ARGS)

# CI's sample: both ends of the period range, and 0.833 ns, at which twelve clk cycles come
# within 4 ps of one ring cycle, so the phase between the clocks hardly drifts in a run
CI_SWEEP_PERIODS := 0.75 0.833 1.0
CI_SWEEP_SEEDS := 1 2
ci-bench-sweep: lost-src
	$(PYTHON) checks/bench_sweep.py --src $(LOST_SRC) --work $(CI_BUILD)/bench_sweep -j $(THREADS) \
	    --periods $(CI_SWEEP_PERIODS) --seeds $(CI_SWEEP_SEEDS)

.PHONY: bench-sweep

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

# Release 1.1, made as an ECO
include eco/eco.mk

# Release 1.2, made in metal on the 1.1 top
include eco/ringlost.mk

# Release 2.0, the 9600 speed grade
include grade/grade.mk

# Releases 1.2.1 and 2.0.1: the core reset mended on both grades' released tops
include eco/resetfix.mk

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


# Views of the routed levels
include tools/views.mk

# Sign-off extraction
# The timing views are written from the parasitics that sign-off extracts, the same
# wires that sign-off, flat timing and the hand-off read, and not from the router's
# own extraction, which parts from them on long wires. The extraction is sign-off's
# parasitics group, run alone into the level's build folder.
SIGNOFF_VERSION := $(shell signoff --version 2>/dev/null)
VIEW_ROLES := slow typical fast
PAIR_EXTRACTION := $(foreach corner,SS TT FF,$(PAIR_BUILD)/extraction/parasitics/$(corner).spef)
TOP_EXTRACTION := $(foreach corner,SS TT FF,$(TOP_BUILD)/extraction/parasitics/$(corner).spef)
PAIR_VIEWS := $(foreach role,$(VIEW_ROLES),$(PAIR_BUILD)/views/pim_bank_pair_$(role).lib) \
    $(PAIR_BUILD)/views/pim_bank_pair_view_guard.sdc
TOP_LIBS := $(foreach role,$(VIEW_ROLES),$(TOP_BUILD)/views/pim_channel_$(role).lib) \
    $(TOP_BUILD)/views/pim_channel_view_guard.sdc

# Guard band of each level's views, one figure a level, from the view-against-flat table
# of the views without it (runs/pim_channel/10-view-accuracy.rst)
VIEW_GUARD_pim_bank_pair := 4
VIEW_GUARD_REASON_pim_bank_pair := a view pin is one lumped capacitance, so a port driver reads up to 2.9 ps slower into \
    it than into the extracted net behind the pin (bank read inputs, slow corner); 1.1 ps is spare
VIEW_GUARD_pim_channel := 1
VIEW_GUARD_REASON_pim_channel := a view pin is one lumped capacitance and the clock pin's slew enters each arc through \
    the view's tables, which leaves up to 0.53 ps between view and flat timing (scan inputs, slow corner); 0.47 ps is spare
# $(call view_guard,LEVEL,FOLDER)
view_guard = $(PYTHON) flow/lib/view_guard.py --level $(1) --band $(VIEW_GUARD_$(1)) --reason "$(strip $(VIEW_GUARD_REASON_$(1)))" \
    $(foreach role,$(VIEW_ROLES),--log $(2)/logs/signoff_view_$(role).log) --out $(2)/views/$(1)_view_guard.sdc

# $(call extraction,LEVEL,FOLDER)
define extraction
	@mkdir -p $(2)/logs
	signoff run signoff/$(1)$(GRADE_SUFFIX).toml --only parasitics --out $(2)/extraction -j $(THREADS) > $(2)/logs/extraction.log 2>&1; \
	    grep -q "^PASS  parasitics" $(2)/logs/extraction.log || { tail -20 $(2)/logs/extraction.log; exit 1; }
	@grep -h "^PASS  parasitics" $(2)/logs/extraction.log
endef

$(PAIR_BUILD)/extraction.sum: FORCE $(PAIR_BUILD)/eco.def
	$(call content_stamp,signoff/pim_bank_pair$(GRADE_SUFFIX).toml signoff/pim_bank_pair$(GRADE_SUFFIX).limits.toml $(PAIR_BUILD)/eco.def \
	    $(MACRO_LEFS_LIST),"$(SIGNOFF_VERSION)")

$(PAIR_EXTRACTION) &: $(PAIR_BUILD)/extraction.sum
	$(call extraction,pim_bank_pair,$(PAIR_BUILD))

$(TOP_BUILD)/extraction.sum: FORCE $(TOP_BUILD)/final.def $(PAIR_VIEWS)
	$(call content_stamp,signoff/pim_channel$(GRADE_SUFFIX).toml signoff/pim_channel$(GRADE_SUFFIX).limits.toml $(TOP_BUILD)/final.def \
	    $(PARTITION_LEF) $(MACRO_LEFS_LIST),"$(SIGNOFF_VERSION)")

$(TOP_EXTRACTION) &: $(TOP_BUILD)/extraction.sum
	$(call extraction,pim_channel,$(TOP_BUILD))

# Timing views, one corner a session
# The partition's view is its final netlist with its extraction. The top's view is
# written flat, each partition copy as its netlist with the partition's extraction,
# so that it holds no error of the partition's view. The partition's views in its
# own folder stay those of its layout flow, which the top's layout was built with.
VIEW_SCRIPTS := flow/lib/signoff_view.tcl flow/lib/view_guard.py flow/lib/kit_timing.tcl flow/lib/kit.tcl $(MACRO_LIBS_LIST)

$(PAIR_BUILD)/signoff_views.sum: FORCE $(PAIR_EXTRACTION) $(PAIR_BUILD)/eco.v $(BUILD)/kit/liberty/done
	$(call content_stamp,$(VIEW_SCRIPTS) $(PAIR_SDC) $(PAIR_BUILD)/eco.v $(PAIR_EXTRACTION),"$(PNR_VERSION)" \
	    "$(VIEW_GUARD_pim_bank_pair) $(VIEW_GUARD_REASON_pim_bank_pair)")

$(PAIR_VIEWS) &: $(PAIR_BUILD)/signoff_views.sum
	$(call signoff_view,pim_bank_pair,$(PAIR_BUILD)/eco.v,$(PAIR_BUILD)/extraction/parasitics/SS.spef,,,$(PAIR_SDC),SS,$(PAIR_BUILD)/views/pim_bank_pair_slow.lib,$(PAIR_BUILD)/logs/signoff_view_slow.log)
	$(call signoff_view,pim_bank_pair,$(PAIR_BUILD)/eco.v,$(PAIR_BUILD)/extraction/parasitics/TT.spef,,,$(PAIR_SDC),TT,$(PAIR_BUILD)/views/pim_bank_pair_typical.lib,$(PAIR_BUILD)/logs/signoff_view_typical.log)
	$(call signoff_view,pim_bank_pair,$(PAIR_BUILD)/eco.v,$(PAIR_BUILD)/extraction/parasitics/FF.spef,,,$(PAIR_SDC),FF,$(PAIR_BUILD)/views/pim_bank_pair_fast.lib,$(PAIR_BUILD)/logs/signoff_view_fast.log)
	$(call view_guard,pim_bank_pair,$(PAIR_BUILD))

$(TOP_BUILD)/signoff_views.sum: FORCE $(TOP_EXTRACTION) $(PAIR_EXTRACTION) $(TOP_BUILD)/final.v $(PAIR_BUILD)/eco.v \
    $(BUILD)/kit/liberty/done
	$(call content_stamp,$(VIEW_SCRIPTS) $(TOP_SDC) $(TOP_BUILD)/final.v $(PAIR_BUILD)/eco.v \
	    $(TOP_EXTRACTION) $(PAIR_EXTRACTION),"$(PNR_VERSION)" "$(VIEW_GUARD_pim_channel) $(VIEW_GUARD_REASON_pim_channel)")

top_view_netlists := $(TOP_BUILD)/final.v $(PAIR_BUILD)/eco.v
$(TOP_LIBS) &: $(TOP_BUILD)/signoff_views.sum
	$(call signoff_view,pim_channel,$(top_view_netlists),$(TOP_BUILD)/extraction/parasitics/SS.spef,pim_bank_pair,$(PAIR_BUILD)/extraction/parasitics/SS.spef,$(TOP_SDC),SS,$(TOP_BUILD)/views/pim_channel_slow.lib,$(TOP_BUILD)/logs/signoff_view_slow.log)
	$(call signoff_view,pim_channel,$(top_view_netlists),$(TOP_BUILD)/extraction/parasitics/TT.spef,pim_bank_pair,$(PAIR_BUILD)/extraction/parasitics/TT.spef,$(TOP_SDC),TT,$(TOP_BUILD)/views/pim_channel_typical.lib,$(TOP_BUILD)/logs/signoff_view_typical.log)
	$(call signoff_view,pim_channel,$(top_view_netlists),$(TOP_BUILD)/extraction/parasitics/FF.spef,pim_bank_pair,$(PAIR_BUILD)/extraction/parasitics/FF.spef,$(TOP_SDC),FF,$(TOP_BUILD)/views/pim_channel_fast.lib,$(TOP_BUILD)/logs/signoff_view_fast.log)
	$(call view_guard,pim_channel,$(TOP_BUILD))

# The top's abstract, from its final layout
$(TOP_BUILD)/views.sum: FORCE $(TOP_BUILD)/final.odb
	$(call content_stamp,flow/pim_channel/views.tcl $(TOP_SETTINGS) $(TOP_BUILD)/final.odb $(PARTITION_LEF),"$(PNR_VERSION)")

$(TOP_BUILD)/pim_channel.lef: $(TOP_BUILD)/views.sum
	$(call top_view,SS,$(TOP_BUILD)/logs/views_abstract.log)

signoff-views-pim_bank_pair: $(PAIR_VIEWS)
views-pim_channel: $(TOP_BUILD)/pim_channel.lef $(TOP_LIBS)
.PHONY: signoff-views-pim_bank_pair views-pim_channel

# Hand-off views of both levels
# The parasitics are the sign-off run's where it judged the final layout, else
# the flow's own extraction; the manifest says which.
HANDOFF_DIR ?= $(BUILD)/handoff

# $(call handoff_level,LEVEL,FOLDER,GDS,NETLIST,DEF,SPEF): the abstract in FOLDER, the timing views in FOLDER/views
handoff_level = --file $(1) $(1).gds $(3) --file $(1) $(1).lef $(2)/$(1).lef \
    $(foreach role,slow typical fast,--file $(1) $(1)_$(role).lib $(2)/views/$(1)_$(role).lib) \
    --file $(1) $(1)_view_guard.sdc $(2)/views/$(1)_view_guard.sdc \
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
# Each level's modes come from signoff/LEVEL$(HANDOFF_CONFIG_SUFFIX).toml, or from the configuration
# that HANDOFF_CONFIG_LEVEL names
HANDOFF_CONFIG_SUFFIX ?=
handoff_config = $(or $(HANDOFF_CONFIG_$(1)),$(1)$(HANDOFF_CONFIG_SUFFIX))

# $(call standalone_sdc,LEVEL)
define standalone_sdc
	@set -- $(call sdc_modes,$(call handoff_config,$(1))); \
	while [ $$# -ge 2 ]; do \
	    mode=$$1; sdc=$$2; shift 2; \
	    base=$(HANDOFF_WORK)/$(1).$$mode.base.sdc; \
	    also=$$($(call sdc_also,$(call handoff_config,$(1))) $$mode); \
	    $(PYTHON) flow/lib/standalone_sdc.py base $$sdc $$also --out $$base --clocks $$base.clocks || exit 1; \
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
	        $(PYTHON) flow/lib/standalone_sdc.py write $$sdc $$also --arrivals $$arrivals \
	            --layout "the hand-off's $(1).v and $$(basename $$spef)" --out $(HANDOFF_DIR)/$(1)/$$name || exit 1; \
	        generated="$$generated --generated $(1) $$name $$sdc"; \
	    done; \
	done; \
	$(PYTHON) flow/lib/handoff.py --out $(HANDOFF_DIR) --append $$generated
endef

# make handoff and make handoff-check give and read back the set of RELEASE: 1.2.1, the core
# reset mended on the 1.2 top (eco/resetfix.mk), unless RELEASE=1.2 names the metal fix on the
# 1.1 top (eco/ringlost.mk), RELEASE=1.1 the ECO's layouts (eco/eco.mk), RELEASE=1.0.1 the
# released layouts of 1.0, RELEASE=2.0 the 9600 grade (grade/grade.mk) or RELEASE=2.0.1 its top
# with the same mend
RELEASE ?= 1.2.1
HANDOFF_RELEASES := 1.0.1 1.1 1.2 1.2.1 2.0 2.0.1
ifeq ($(filter $(RELEASE),$(HANDOFF_RELEASES)),)
$(error RELEASE=$(RELEASE) has no hand-off set: give one of $(HANDOFF_RELEASES))
endif
handoff: handoff-$(RELEASE)
handoff-check: handoff-check-$(RELEASE)

handoff-1.0.1: final-pim_bank_pair signoff-views-pim_bank_pair final-pim_channel views-pim_channel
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

HANDOFF_READ_BACK = $(PYTHON) checks/handoff.py --signoff $(SIGNOFF_DIR) --kit $(BUILD)/kit \
    --block pim_channel --partition pim_bank_pair --sta $(STA)

# The read-back, then the same read-back seen to fail on spoiled copies of the set, then the
# views against flat timing; every step runs, and any failure fails the target. It reads the
# set in HANDOFF_DIR against the sign-off runs in SIGNOFF_DIR.
handoff-check-1.0.1: handoff-set-check
handoff-set-check: $(MACRO_LIBS_LIST) $(BUILD)/kit/liberty/done
	@failed=0; \
	$(HANDOFF_READ_BACK) --handoff $(HANDOFF_DIR) --work $(HANDOFF_CHECK_DIR) --report $(HANDOFF_CHECK_DIR)/report.txt \
	    $(foreach level,$(LEVELS),$(shell $(PYTHON) -c 'import sys, tomllib; print(" ".join("--mode $(level) " + mode["name"] + " " + mode["sdc"][0] for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"]))' signoff/$(call handoff_config,$(level)).toml)) \
	    $(foreach corner,$(HANDOFF_CHECK_CORNERS),--corner $(corner)) || failed=1; \
	$(PYTHON) checks/handoff_bad_inputs.py --handoff $(HANDOFF_DIR) --work $(HANDOFF_CHECK_DIR)/bad_inputs \
	    --report $(HANDOFF_CHECK_DIR)/bad_inputs.txt \
	    --partition-sdc $(word 2,$(call sdc_modes,$(call handoff_config,pim_bank_pair))) --check $(HANDOFF_READ_BACK) || failed=1; \
	$(MAKE) --no-print-directory view-accuracy || failed=1; \
	exit $$failed

# Each level's timing view against flat timing of that level, and the partition's view inside
# the top against the flat top, port group by port group, from the hand-off set. The bar: no
# group reads better in a view than flat, none more than VIEW_BAR ps worse.
VIEW_ACCURACY_DIR ?= $(BUILD)/view_accuracy
VIEW_ACCURACY_CORNERS ?= SS TT FF
VIEW_ACCURACY_MODES ?= func shift
VIEW_BAR ?= 15
# The guard band that the view side reads, in each level's folder; empty for none
VIEW_ACCURACY_GUARD ?= {level}_view_guard.sdc
PAIR_PORT_GROUPS := rd=rd_data*;wb=wb_data*;bc=bc_*;sel=sel_*;ro=ro_data*;rst_n=rst_n;scan_in=scan_in*;scan_out=scan_out*
TOP_PORT_GROUPS := bank_rd=bank_rd_*;bank_wb=bank_wb_*;gdb_wr=gdb_wr_*;gdb_rd=gdb_rd_*;cmd=cmd_*;ring_in=ring_in_*;ring_out=ring_out_*;scan_in=scan_in*;scan_out=scan_out*

view-accuracy: $(MACRO_LIBS_LIST) $(BUILD)/kit/liberty/done
	$(PYTHON) checks/view_accuracy.py --handoff $(HANDOFF_DIR) --kit $(BUILD)/kit --work $(VIEW_ACCURACY_DIR) \
	    --report $(VIEW_ACCURACY_DIR)/report.txt --bar $(VIEW_BAR) --guard "$(VIEW_ACCURACY_GUARD)" \
	    --level pim_bank_pair "$(PAIR_PORT_GROUPS)" --level pim_channel "$(TOP_PORT_GROUPS)" \
	    --partition pim_channel pim_bank_pair --nested pim_channel pim_bank_pair "$(PAIR_PORT_GROUPS)" \
	    $(foreach mode,$(VIEW_ACCURACY_MODES),--mode $(mode)) $(foreach corner,$(VIEW_ACCURACY_CORNERS),--corner $(corner)) \
	    --timer "$(VIEW_ACCURACY_TIMER)" --jobs 3 --threads $(THREADS)

.PHONY: flat-timing views-pim_channel handoff handoff-sdc handoff-check view-accuracy handoff-1.0.1 \
    handoff-check-1.0.1 handoff-set-check

# Sign-off of every level
# Both levels are rebuilt to GDS, partition first, ECOs included, then
# release 1.1's ECO on those layouts, release 1.2's metal fix on the 1.1
# top, both levels of release 2.0 from synthesis, and the ECO of releases 1.2.1 and 2.0.1 on
# the 1.2 and 2.0 tops. Each configuration of
# 1.0, 1.1, 1.2, 2.0, 1.2.1 and 2.0.1 gets one whole sign-off run at a time, and the project's own checks run on the routed layouts and final
# netlists whatever the verdicts were. Only
# SIGNOFF PASS at every level and a pass of every check sign the design off.
# While the wiring is tested, SIGNOFF_ONLY narrows the runs to some groups,
# SIGNOFF_BUILD= leaves the layouts as they stand and SIGNOFF_DIR moves the
# runs' outputs.
SIGNOFF_BUILD ?= final-pim_bank_pair signoff-views-pim_bank_pair final-pim_channel \
    eco-pim_bank_pair eco-signoff-views-pim_bank_pair eco-pim_channel lost-pim_channel layouts-9600 \
    resetfix-pim_channel resetfix-pim_channel_9600
SIGNOFF_CONFIGS ?= $(LEVELS) $(foreach level,$(LEVELS),$(level)_relu) pim_channel_ringlost \
    $(foreach level,$(LEVELS),$(level)_9600) pim_channel_resetfix pim_channel_9600_resetfix
SIGNOFF_ONLY ?=
SIGNOFF_CHECKS := check-floorplan check-scan check-xprop flat-timing eco-checks lost-checks checks-9600 resetfix-checks \
    reset-skew reset-skew-before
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
	for level in $(SIGNOFF_CONFIGS); do \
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
    eco-src $(foreach level,$(LEVELS),ci-bench-$(level)_relu) $(foreach level,$(LEVELS),ci-mutants-$(level)_relu) \
    lost-src ci-bench-pim_channel_ringlost ci-bench-sweep \
    ci-synth-$(PAIR) ci-place-$(PAIR) ci-gate-$(PAIR) ci-equiv-$(PAIR) \
    ci-early-$(PAIR) ci-synth-pim_channel ci-early-pim_channel \
    ci-floorplan-$(PAIR) ci-tests

# Release 1.2's steps read only their own patched copy and write only their own folders, so they
# run in their order beside the others from the start, on cores that those leave idle. CI fails
# if either chain fails.
# Release 2.0's steps follow them in the same chain: its sources, bench, coverage and mutants, then
# its partition's synthesis, placement, gate and equivalence and both levels' early runs, each a
# step of the flow with GRADE=9600 in its own CI folder.
CI_9600 := grade-src-9600 $(foreach level,$(LEVELS),ci-bench-$(level)_9600) \
    ci-mutants-pim_bank_pair_9600 \
    $(addprefix ci-9600-,synth-$(PAIR) place-$(PAIR) gate-$(PAIR) equiv-$(PAIR) early-$(PAIR) synth-pim_channel early-pim_channel)
# Releases 1.2.1 and 2.0.1 come first: their sources, which ci-tests reads too, the reset skew
# test, and both tops' bench, coverage and mutants. The mutants of the 1.2 and 2.0 tops, whose RTL
# and bench are released and frozen, run in make signoff alone.
CI_RESETFIX := resetfix-src reset-skew ci-bench-pim_channel_resetfix ci-bench-pim_channel_9600_resetfix \
    ci-mutants-pim_channel_resetfix ci-mutants-pim_channel_9600_resetfix
CI_BESIDE := lost-src $(CI_RESETFIX) ci-bench-pim_channel_ringlost ci-bench-sweep $(CI_9600)
CI_BESIDE_THREADS ?= 6

ci:
	@mkdir -p $(CI_BUILD); begin=$$(date +%s); \
	run_steps() { \
	    steps_file=$$1; threads=$$2; shift 2; failed=""; : > $$steps_file; \
	    for step in "$$@"; do \
	        if [ -n "$$failed" ]; then printf '%-32s %-8s\n' $$step 'not run' >> $$steps_file; continue; fi; \
	        echo "== $$step"; \
	        start=$$(date +%s); \
	        if $(MAKE) --no-print-directory $$step THREADS=$$threads; then result=pass; else result=FAIL; failed=$$step; fi; \
	        printf '%-32s %-8s %6d s\n' $$step $$result $$(($$(date +%s) - start)) >> $$steps_file; \
	    done; \
	    test -z "$$failed"; \
	}; \
	run_steps $(CI_BUILD)/beside.steps $(CI_BESIDE_THREADS) $(CI_BESIDE) > $(CI_BUILD)/beside.log 2>&1 & beside=$$!; \
	run_steps $(CI_BUILD)/main.steps $(THREADS) $(filter-out $(CI_BESIDE),$(CI_STEPS)); main_status=$$?; \
	wait $$beside; beside_status=$$?; \
	printf "\n== beside the other steps, on $(CI_BESIDE_THREADS) threads\n"; cat $(CI_BUILD)/beside.log; \
	printf "\nCI steps\n"; cat $(CI_BUILD)/main.steps; \
	printf "Beside them\n"; cat $(CI_BUILD)/beside.steps; \
	if [ $$main_status = 0 ] && [ $$beside_status = 0 ]; then verdict=""; else verdict=FAIL; fi; \
	printf '%-32s %-8s %6d s\n' total "$$verdict" $$(($$(date +%s) - begin)); \
	test -z "$$verdict"

# Every mode of a level, as its sign-off configuration lists them: mode name, then SDC
# Each mode's first SDC, the one that synthesis, the layout flow and flat timing read; sign-off
# and the hand-off read the mode's further SDCs after it: $$($(call sdc_also,LEVEL) MODE) gives them as --also options
sdc_modes = $(shell $(PYTHON) -c 'import sys, tomllib; print(" ".join(mode["name"] + " " + mode["sdc"][0] for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"]))' signoff/$(1).toml)
sdc_also = $(PYTHON) -c 'import sys, tomllib; print(" ".join("--also " + sdc for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"] if mode["name"] == sys.argv[2] for sdc in mode["sdc"][1:]))' signoff/$(1).toml

# Scan outputs are driven by the stitched chains, while the RTL ties them low
PAIR_SCAN_OUTPUTS := scan_out

# Mutants run only behind a bench that passes on every level, because a failing run leaves
# nothing for them to catch
define ci_level
ci-bench-$(1):
	signoff run signoff/$(1).toml --only lock,design,bench,coverage --out $(CI_BUILD)/$(1) -j $(THREADS)

ci-mutants-$(1):
	signoff run signoff/$(1).toml --only mutants --out $(CI_BUILD)/$(1).mutants -j $(THREADS)

ci-synth-$(1): $(GRADE_BUILD)/$(1)/synth.v
endef
$(foreach level,$(LEVELS),$(eval $(call ci_level,$(level))))

# Release 1.1's bench and mutants, on the patched copy that eco-src makes
$(foreach level,$(LEVELS),$(eval $(call ci_level,$(level)_relu)))

# Release 1.2's, on the copy that lost-src makes; its partition is 1.1's
$(eval $(call ci_level,pim_channel_ringlost))

# Releases 1.2.1 and 2.0.1, on the copies that resetfix-src makes
$(eval $(call ci_level,pim_channel_resetfix))
$(eval $(call ci_level,pim_channel_9600_resetfix))

# Release 2.0's, on the grade's copy, and its layout steps in the grade's own folders
$(foreach level,$(LEVELS),$(eval $(call ci_level,$(level)_9600)))
ci-9600-%:
	$(MAKE) --no-print-directory GRADE=9600 CI_BUILD=$(CI_BUILD)/9600 ci-$*

ci-place-$(PAIR): $(PAIR_BUILD)/placed.odb $(PAIR_BUILD)/placed.def $(PAIR_BUILD)/placed.v

# The grade's spare flops, placed with the partition, have their clocks tied low
ci-gate-$(PAIR): export GATE_UNCLOCKED = $(if $(GRADE),spare_*_ff*)
ci-gate-$(PAIR): $(PAIR_BUILD)/placed.odb
	$(call placement_gate,$<,$(call sdc_modes,$(PAIR)$(GRADE_SUFFIX)),$(BUILD)/kit,$(CI_BUILD)/gate/$(PAIR).rpt)

ci-equiv-$(PAIR): $(PAIR_BUILD)/placed.odb
	$(call equiv_netlist,$<,$(PAIR_SCAN_OUTPUTS),$(CI_BUILD)/equiv/$(PAIR)_placed.v)
	$(call prove_equal,$(PAIR),$(call synth_files,$(PAIR)),$(strip $(SLOW_LIBS) $(macro_libs)),$(CI_BUILD)/equiv/$(PAIR)_placed.v,$(PAIR_BUILD)/synth/stages,$(CI_BUILD)/equiv/$(PAIR),,$(PAIR_SCAN_OUTPUTS))

ci-early-$(PAIR): $(PAIR_BUILD)/placed.def
	signoff run $(PAIR_CONFIG) --early $< --out $(CI_BUILD)/$(PAIR).early -j $(THREADS)

ci-early-pim_channel: $(GRADE_BUILD)/pim_channel/synth.v
	signoff run signoff/pim_channel$(GRADE_SUFFIX).toml --early $< --out $(CI_BUILD)/pim_channel.early -j $(THREADS)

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
