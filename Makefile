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

kit: $(MACRO_LIBS_LIST) $(MACRO_LEFS_LIST)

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

# Sign-off of every level, partition first
signoff: final
	signoff run signoff/pim_bank_pair.toml -j $(THREADS)
	signoff run signoff/pim_channel.toml -j $(THREADS)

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
