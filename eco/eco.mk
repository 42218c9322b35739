# Release 1.1: the ReLU on write-back, made as a functional ECO on the 1.0 layouts
#
# rtl/ and tb/ stay as released, so that make rebuilds the 1.0 databases. The ECO's
# RTL and bench changes are patches here, applied to a copy in $(ECO_SRC).

ECO_BUILD := $(BUILD)/relu
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)

$(ECO_BUILD)/src.sum: FORCE
	$(call content_stamp,$(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv),)

$(ECO_SRC)/done: $(ECO_BUILD)/src.sum
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	@touch $@

eco-src: $(ECO_SRC)/done
.PHONY: eco-src

# Synthesis of the patched RTL
# The netlist is the reference that the ECO's netlist must match, and the patch's
# cells come from it. Same script, libraries and constraints as 1.0.
eco_files = $(addprefix $(ECO_SRC)/,$(call design_files,$(1)))

define eco_synth_level
$(ECO_BUILD)/$(1)/synth/inputs.sum: FORCE $(ECO_SRC)/done | $(MACRO_LIBS_LIST)
	$$(call content_stamp,$$(call eco_files,$(1)) constraints/$(1).func.sdc tools/synth.tcl $(MACRO_LIBS_LIST) \
	    $$(SLOW_LIBS) $$(macro_libs),"$$(TOOL_VERSIONS)" $$(SYNTH_EFFORT) $$(BLACKBOXES_$(1)))

$(ECO_BUILD)/$(1)/synth.v: $(ECO_BUILD)/$(1)/synth/inputs.sum
	$$(call synthesize,$(1),$$(call eco_files,$(1)),$$(strip $$(SLOW_LIBS) $$(macro_libs)),constraints/$(1).func.sdc,$$@,$(ECO_BUILD)/$(1)/synth,$$(BLACKBOXES_$(1)))

eco-synth-$(1): $(ECO_BUILD)/$(1)/synth.v
.PHONY: eco-synth-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call eco_synth_level,$(level))))

# Patch of each level
# The endpoints whose function differs between the 1.0 synthesis and the patched one, and the
# cells of the patched synthesis that rebuild them on the 1.0 layout (flow/lib/eco_patch.py).
ECO_LIBS := $(foreach vt,RVT LVT SLVT, \
    $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
    $(KIT_LIB_DIR)/fakeram7_128x64.lib
ECO_PAIR := $(ECO_BUILD)/pim_bank_pair
ECO_TOP := $(ECO_BUILD)/pim_channel

# $(call eco_patch,LEVEL,START_SYNTHESIS,START_NETLIST,START_DEF,EXTRA)
define eco_patch
	@mkdir -p $(ECO_BUILD)/$(1)/patch
	$(PYTHON) flow/lib/eco_patch.py $(addprefix --liberty ,$(ECO_LIBS)) $(5) --start-synthesis $(2) \
	    --synthesis $(ECO_BUILD)/$(1)/synth.v --start $(3) --def $(4) --constant scan_en=0 --prefix relu_eco_ \
	    --out $(ECO_BUILD)/$(1)/patch/patch.tcl --report $(ECO_BUILD)/$(1)/patch/patch.rpt
endef

$(ECO_PAIR)/patch/patch.tcl: $(ECO_PAIR)/synth.v $(PAIR_BUILD)/synth.v $(PAIR_BUILD)/eco.v $(PAIR_BUILD)/eco.def flow/lib/eco_patch.py
	$(call eco_patch,pim_bank_pair,$(PAIR_BUILD)/synth.v,$(PAIR_BUILD)/eco.v,$(PAIR_BUILD)/eco.def)

$(ECO_TOP)/patch/patch.tcl: $(ECO_TOP)/synth.v $(TOP_BUILD)/synth.v $(TOP_BUILD)/final.v $(TOP_BUILD)/final.def \
    $(ECO_PAIR)/synth.v flow/lib/eco_patch.py
	$(call eco_patch,pim_channel,$(TOP_BUILD)/synth.v,$(TOP_BUILD)/final.v,$(TOP_BUILD)/final.def, \
	    --block pim_bank_pair=$(ECO_PAIR)/synth.v)

# Partition
ECO_PAIR_INPUTS := flow/pim_bank_pair/relu.tcl flow/lib/eco.tcl $(PAIR_COMMON) constraints/pim_bank_pair.func.sdc

$(ECO_PAIR)/eco.sum: FORCE $(ECO_PAIR)/patch/patch.tcl $(PAIR_BUILD)/eco.odb
	$(call content_stamp,$(ECO_PAIR_INPUTS) $(ECO_PAIR)/patch/patch.tcl $(PAIR_BUILD)/eco.def $(PAIR_BUILD)/eco.spef,"$(PNR_VERSION)")

$(ECO_PAIR)/eco.odb $(ECO_PAIR)/eco.def $(ECO_PAIR)/eco.v $(ECO_PAIR)/eco.spef &: $(ECO_PAIR)/eco.sum
	$(call eco_stage,flow/pim_bank_pair/relu.tcl,$(ECO_PAIR),$(ECO_PAIR)/logs/relu.log,START_DIR=$(abspath $(PAIR_BUILD)))

$(ECO_PAIR)/eco.gds: $(ECO_PAIR)/eco.def flow/lib/gds.py $(MACRO_LEFS_LIST)
	$(PYTHON) flow/lib/gds.py --def $< --tech $(KIT_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(PAIR_LEFS)) \
	    $(addprefix --gds ,$(PAIR_GDS_CELLS)) --allow-empty '$(PAIR_EMPTY_CELLS)' --out $@

# The partition's abstract and layout views, which the top's ECO reads
$(ECO_PAIR)/views.sum: FORCE $(ECO_PAIR)/eco.odb
	$(call content_stamp,$(PAIR_COMMON) $(PAIR_FLOW)/views.tcl constraints/pim_bank_pair.func.sdc $(ECO_PAIR)/eco.def \
	    $(ECO_PAIR)/eco.spef,"$(PNR_VERSION)")

$(ECO_PAIR)/pim_bank_pair.lef $(foreach role,slow typical fast,$(ECO_PAIR)/pim_bank_pair_$(role).lib) &: $(ECO_PAIR)/views.sum
	$(call eco_views,$(ECO_PAIR),$(ECO_PAIR)/logs/views)

# Top
ECO_TOP_INPUTS := flow/pim_channel/relu.tcl flow/lib/eco.tcl $(TOP_SETTINGS) $(TOP_FLOW)/reports.tcl \
    constraints/pim_channel.func.sdc

$(ECO_TOP)/final.sum: FORCE $(ECO_TOP)/patch/patch.tcl $(TOP_BUILD)/final.def $(ECO_PAIR)/pim_bank_pair.lef
	$(call content_stamp,$(ECO_TOP_INPUTS) $(ECO_TOP)/patch/patch.tcl $(TOP_BUILD)/final.def $(ECO_PAIR)/pim_bank_pair.lef \
	    $(foreach role,slow typical fast,$(ECO_PAIR)/pim_bank_pair_$(role).lib),"$(PNR_VERSION)")

$(ECO_TOP)/final.odb $(ECO_TOP)/final.def $(ECO_TOP)/final.v $(ECO_TOP)/final.spef &: $(ECO_TOP)/final.sum
	$(call eco_stage,flow/pim_channel/relu.tcl,$(ECO_TOP),$(ECO_TOP)/logs/relu.log,START_DIR=$(abspath $(TOP_BUILD)) \
	    PARTITION_LEF=$(abspath $(ECO_PAIR)/pim_bank_pair.lef) PARTITION_LIB=$(abspath $(ECO_PAIR)/pim_bank_pair_slow.lib) \
	    PNR_SETTINGS=$(abspath $(PNR_TOP_SETTINGS)))

ECO_TOP_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(shell cat $(MACRO_LEFS_LIST) 2>/dev/null) $(ECO_PAIR)/pim_bank_pair.lef

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def flow/lib/gds.py $(TOP_FLOW)/merge_cells.py $(ECO_PAIR)/eco.gds \
    $(ECO_PAIR)/pim_bank_pair.lef $(MACRO_LEFS_LIST)
	$(PYTHON) flow/lib/gds.py --def $< --tech $(KIT_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(ECO_TOP_LEFS)) \
	    $(addprefix --gds ,$(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(ECO_PAIR)/eco.gds) \
	    --out $(ECO_TOP)/final_streamed.gds
	$(PYTHON) $(TOP_FLOW)/merge_cells.py $(ECO_TOP)/final_streamed.gds --out $@

eco-pim_bank_pair: $(ECO_PAIR)/eco.gds $(ECO_PAIR)/pim_bank_pair.lef
eco-pim_channel: $(ECO_TOP)/final.gds
eco: eco-pim_bank_pair eco-pim_channel
.PHONY: eco eco-pim_bank_pair eco-pim_channel

# Sign-off extraction and timing views of the ECO layouts, as for 1.0
ECO_PAIR_EXTRACTION := $(foreach corner,SS TT FF,$(ECO_PAIR)/extraction/parasitics/$(corner).spef)
ECO_TOP_EXTRACTION := $(foreach corner,SS TT FF,$(ECO_TOP)/extraction/parasitics/$(corner).spef)
ECO_PAIR_VIEWS := $(foreach role,$(VIEW_ROLES),$(ECO_PAIR)/views/pim_bank_pair_$(role).lib) \
    $(ECO_PAIR)/views/pim_bank_pair_view_guard.sdc
ECO_TOP_LIBS := $(foreach role,$(VIEW_ROLES),$(ECO_TOP)/views/pim_channel_$(role).lib) \
    $(ECO_TOP)/views/pim_channel_view_guard.sdc

# $(call eco_extraction,CONFIGURATION,FOLDER)
define eco_extraction
	@mkdir -p $(2)/logs
	signoff run signoff/$(1).toml --only parasitics --out $(2)/extraction -j $(THREADS) > $(2)/logs/extraction.log 2>&1; \
	    grep -q "^PASS  parasitics" $(2)/logs/extraction.log || { tail -20 $(2)/logs/extraction.log; exit 1; }
	@grep -h "^PASS  parasitics" $(2)/logs/extraction.log
endef

$(ECO_PAIR)/extraction.sum: FORCE $(ECO_PAIR)/eco.def
	$(call content_stamp,signoff/pim_bank_pair_relu.toml signoff/pim_bank_pair.limits.toml $(ECO_PAIR)/eco.def \
	    $(MACRO_LEFS_LIST),"$(SIGNOFF_VERSION)")

$(ECO_PAIR_EXTRACTION) &: $(ECO_PAIR)/extraction.sum
	$(call eco_extraction,pim_bank_pair_relu,$(ECO_PAIR))

$(ECO_PAIR)/signoff_views.sum: FORCE $(ECO_PAIR_EXTRACTION) $(ECO_PAIR)/eco.v $(BUILD)/kit/liberty/done
	$(call content_stamp,$(VIEW_SCRIPTS) constraints/pim_bank_pair.func.sdc $(ECO_PAIR)/eco.v $(ECO_PAIR_EXTRACTION),"$(PNR_VERSION)" \
	    "$(VIEW_GUARD_pim_bank_pair) $(VIEW_GUARD_REASON_pim_bank_pair)")

$(ECO_PAIR_VIEWS) &: $(ECO_PAIR)/signoff_views.sum
	$(call signoff_view,pim_bank_pair,$(ECO_PAIR)/eco.v,$(ECO_PAIR)/extraction/parasitics/SS.spef,,,constraints/pim_bank_pair.func.sdc,SS,$(ECO_PAIR)/views/pim_bank_pair_slow.lib,$(ECO_PAIR)/logs/signoff_view_slow.log)
	$(call signoff_view,pim_bank_pair,$(ECO_PAIR)/eco.v,$(ECO_PAIR)/extraction/parasitics/TT.spef,,,constraints/pim_bank_pair.func.sdc,TT,$(ECO_PAIR)/views/pim_bank_pair_typical.lib,$(ECO_PAIR)/logs/signoff_view_typical.log)
	$(call signoff_view,pim_bank_pair,$(ECO_PAIR)/eco.v,$(ECO_PAIR)/extraction/parasitics/FF.spef,,,constraints/pim_bank_pair.func.sdc,FF,$(ECO_PAIR)/views/pim_bank_pair_fast.lib,$(ECO_PAIR)/logs/signoff_view_fast.log)
	$(call view_guard,pim_bank_pair,$(ECO_PAIR))

$(ECO_TOP)/extraction.sum: FORCE $(ECO_TOP)/final.def $(ECO_PAIR_VIEWS)
	$(call content_stamp,signoff/pim_channel_relu.toml signoff/pim_channel.limits.toml $(ECO_TOP)/final.def \
	    $(ECO_PAIR)/pim_bank_pair.lef $(MACRO_LEFS_LIST),"$(SIGNOFF_VERSION)")

$(ECO_TOP_EXTRACTION) &: $(ECO_TOP)/extraction.sum
	$(call eco_extraction,pim_channel_relu,$(ECO_TOP))

$(ECO_TOP)/signoff_views.sum: FORCE $(ECO_TOP_EXTRACTION) $(ECO_PAIR_EXTRACTION) $(ECO_TOP)/final.v $(ECO_PAIR)/eco.v \
    $(BUILD)/kit/liberty/done
	$(call content_stamp,$(VIEW_SCRIPTS) constraints/pim_channel.func.sdc $(ECO_TOP)/final.v $(ECO_PAIR)/eco.v \
	    $(ECO_TOP_EXTRACTION) $(ECO_PAIR_EXTRACTION),"$(PNR_VERSION)" "$(VIEW_GUARD_pim_channel) $(VIEW_GUARD_REASON_pim_channel)")

eco_top_view_netlists := $(ECO_TOP)/final.v $(ECO_PAIR)/eco.v
$(ECO_TOP_LIBS) &: $(ECO_TOP)/signoff_views.sum
	$(call signoff_view,pim_channel,$(eco_top_view_netlists),$(ECO_TOP)/extraction/parasitics/SS.spef,pim_bank_pair,$(ECO_PAIR)/extraction/parasitics/SS.spef,constraints/pim_channel.func.sdc,SS,$(ECO_TOP)/views/pim_channel_slow.lib,$(ECO_TOP)/logs/signoff_view_slow.log)
	$(call signoff_view,pim_channel,$(eco_top_view_netlists),$(ECO_TOP)/extraction/parasitics/TT.spef,pim_bank_pair,$(ECO_PAIR)/extraction/parasitics/TT.spef,constraints/pim_channel.func.sdc,TT,$(ECO_TOP)/views/pim_channel_typical.lib,$(ECO_TOP)/logs/signoff_view_typical.log)
	$(call signoff_view,pim_channel,$(eco_top_view_netlists),$(ECO_TOP)/extraction/parasitics/FF.spef,pim_bank_pair,$(ECO_PAIR)/extraction/parasitics/FF.spef,constraints/pim_channel.func.sdc,FF,$(ECO_TOP)/views/pim_channel_fast.lib,$(ECO_TOP)/logs/signoff_view_fast.log)
	$(call view_guard,pim_channel,$(ECO_TOP))

eco-signoff-views-pim_bank_pair: $(ECO_PAIR_VIEWS)
eco-views-pim_channel: $(ECO_TOP_LIBS)
.PHONY: eco-signoff-views-pim_bank_pair eco-views-pim_channel

# The project's own checks on the ECO layouts
# Spare flops stay off the chains: one in each spare group, 37 groups in the partition and 19
# in the top (flow/lib/eco.tcl sizes them at 1% of each level's cell area).
ECO_SPARE_FLOPS := pim_bank_pair:spare_*_ff*=37 pim_channel:spare_*_ff*=19
ECO_SIGNOFF_DIR ?= $(BUILD)/signoff
ECO_CHECK_INPUTS := CHECK_PARTITION_DEF=$(ECO_PAIR)/eco.def CHECK_TOP_DEF=$(ECO_TOP)/final.def \
    CHECK_PARTITION_NETLIST=$(ECO_PAIR)/eco.v CHECK_TOP_NETLIST=$(ECO_TOP)/final.v \
    CHECK_PARTITION_SYNTH=$(ECO_PAIR)/synth.v CHECK_PARTITION_LEF=$(ECO_PAIR)/pim_bank_pair.lef \
    CHECKS_DIR=$(ECO_BUILD)/checks CHECK_SCAN_EXEMPT="$(ECO_SPARE_FLOPS)" \
    CHECK_XPROP_FILES="$(call eco_files,pim_channel)"
ECO_FLAT_INPUTS := SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) FLAT_DIR=$(ECO_BUILD)/flat \
    FLAT_TOP_NETLIST=$(ECO_SIGNOFF_DIR)/pim_channel_relu/layout/final.v \
    FLAT_PARTITION_NETLIST=$(ECO_SIGNOFF_DIR)/pim_bank_pair_relu/layout/final.v \
    FLAT_TOP_SPEF=$(ECO_SIGNOFF_DIR)/pim_channel_relu/parasitics/%.spef \
    FLAT_PARTITION_SPEF=$(ECO_SIGNOFF_DIR)/pim_bank_pair_relu/parasitics/%.spef \
    FLAT_LAYOUTS="$(ECO_SIGNOFF_DIR)/pim_bank_pair_relu/layout/final.def=$(ECO_PAIR)/eco.def \
        $(ECO_SIGNOFF_DIR)/pim_channel_relu/layout/final.def=$(ECO_TOP)/final.def"

eco-checks:
	@failed=0; \
	for check in check-floorplan check-scan check-xprop; do \
	    echo "== eco $$check"; \
	    $(MAKE) --no-print-directory $$check $(ECO_CHECK_INPUTS) || failed=1; \
	done; \
	echo "== eco flat-timing"; \
	$(MAKE) --no-print-directory flat-timing $(ECO_FLAT_INPUTS) || failed=1; \
	exit $$failed
.PHONY: eco-checks

# The top's abstract from its ECO layout
$(ECO_TOP)/views.sum: FORCE $(ECO_TOP)/final.odb
	$(call content_stamp,flow/pim_channel/views.tcl $(TOP_SETTINGS) $(ECO_TOP)/final.def $(ECO_PAIR)/pim_bank_pair.lef,"$(PNR_VERSION)")

$(ECO_TOP)/pim_channel.lef: TOP_BUILD := $(ECO_TOP)
$(ECO_TOP)/pim_channel.lef: PARTITION_LEF := $(ECO_PAIR)/pim_bank_pair.lef
$(ECO_TOP)/pim_channel.lef: PARTITION_LIB := $(ECO_PAIR)/pim_bank_pair_slow.lib
$(ECO_TOP)/pim_channel.lef: $(ECO_TOP)/views.sum
	$(call top_view,SS,$(ECO_TOP)/logs/views_abstract.log)

# Hand-off of release 1.1
# The hand-off and its read-back take each level's sign-off run by the level's name, so the
# ECO's runs are linked under those names.
ECO_HANDOFF_DIR ?= $(ECO_BUILD)/handoff
ECO_SIGNOFF_LEVELS := $(ECO_BUILD)/signoff_levels
ECO_HANDOFF_SETTINGS := HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_WORK=$(ECO_BUILD)/handoff_sdc HANDOFF_CONFIG_SUFFIX=_relu \
    SIGNOFF_DIR=$(ECO_SIGNOFF_LEVELS) HANDOFF_CHECK_DIR=$(ECO_BUILD)/handoff_check VIEW_ACCURACY_DIR=$(ECO_BUILD)/view_accuracy

eco-signoff-levels:
	@mkdir -p $(ECO_SIGNOFF_LEVELS)
	@for level in $(LEVELS); do ln -sfn $(abspath $(ECO_SIGNOFF_DIR))/$${level}_relu $(ECO_SIGNOFF_LEVELS)/$$level; done

# make handoff and make handoff-check (RELEASE=1.1, the default) run these; the eco- names stay
eco-handoff: handoff-1.1
eco-handoff-check: handoff-check-1.1

handoff-1.1: SIGNOFF_DIR := $(ECO_SIGNOFF_LEVELS)
handoff-1.1: eco eco-signoff-views-pim_bank_pair eco-views-pim_channel $(ECO_TOP)/pim_channel.lef eco-signoff-levels
	$(PYTHON) flow/lib/handoff.py --out $(ECO_HANDOFF_DIR) \
	    $(call handoff_level,pim_bank_pair,$(ECO_PAIR),$(ECO_PAIR)/eco.gds,$(ECO_PAIR)/eco.v,$(ECO_PAIR)/eco.def,$(ECO_PAIR)/eco.spef) \
	    $(call handoff_level,pim_channel,$(ECO_TOP),$(ECO_TOP)/final.gds,$(ECO_TOP)/final.v,$(ECO_TOP)/final.def,$(ECO_TOP)/final.spef)
	$(MAKE) --no-print-directory handoff-sdc $(ECO_HANDOFF_SETTINGS)

handoff-check-1.1: eco-signoff-levels
	$(MAKE) --no-print-directory handoff-set-check $(ECO_HANDOFF_SETTINGS)

.PHONY: eco-signoff-levels eco-handoff eco-handoff-check handoff-1.1 handoff-check-1.1

# The README's picture of the 1.1 top, with the ECO's cells and the spare cells marked
eco-readme-picture: $(ECO_TOP)/final.gds $(ECO_TOP)/final.def $(ECO_PAIR)/eco.def flow/lib/eco_picture.py
	$(PYTHON) flow/lib/eco_picture.py --gds $(ECO_TOP)/final.gds --def $(ECO_TOP)/final.def \
	    --partition-def $(ECO_PAIR)/eco.def --layers $(KIT_DIR)/KLayout/asap7.lyp \
	    --out doc/images/pim_channel_relu_layout.png
.PHONY: eco-readme-picture
