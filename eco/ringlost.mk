# Release 1.2: lost ring writes reported in ERR.RING_LOST, made in metal on the 1.1 top
#
# rtl/ and tb/ stay as released and 1.1's patches stay as they are, so that make rebuilds the
# 1.0 and 1.1 databases. Release 1.2's patches go on after 1.1's, in a copy in $(LOST_SRC).

LOST_BUILD := $(BUILD)/ringlost
LOST_SRC := $(LOST_BUILD)/src
LOST_PATCHES := $(ECO_PATCHES) eco/ringlost/rtl.patch $(wildcard eco/ringlost/bench.patch)
LOST_TOP := $(LOST_BUILD)/pim_channel

$(LOST_BUILD)/src.sum: FORCE
	$(call content_stamp,$(LOST_PATCHES) $(wildcard rtl/*.sv tb/*.sv),)

$(LOST_SRC)/done: $(LOST_BUILD)/src.sum
	rm -rf $(LOST_SRC) && mkdir -p $(LOST_SRC) && cp -r rtl tb $(LOST_SRC)/
	for patch in $(LOST_PATCHES); do \
	    patch -d $(LOST_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	@touch $@

lost-src: $(LOST_SRC)/done
.PHONY: lost-src

# Synthesis of the patched top, the reference for the ECO's netlist. Same script, libraries
# and constraints as 1.0 and 1.1; the partition stays 1.1's.
lost_files = $(addprefix $(LOST_SRC)/,$(call design_files,$(1)))

$(LOST_TOP)/synth/inputs.sum: FORCE $(LOST_SRC)/done | $(MACRO_LIBS_LIST)
	$(call content_stamp,$(call lost_files,pim_channel) constraints/pim_channel.func.sdc tools/synth.tcl $(MACRO_LIBS_LIST) \
	    $(SLOW_LIBS) $(macro_libs),"$(TOOL_VERSIONS)" $(SYNTH_EFFORT) $(BLACKBOXES_pim_channel))

$(LOST_TOP)/synth.v: $(LOST_TOP)/synth/inputs.sum
	$(call synthesize,pim_channel,$(call lost_files,pim_channel),$(strip $(SLOW_LIBS) $(macro_libs)),constraints/pim_channel.func.sdc,$@,$(LOST_TOP)/synth,$(BLACKBOXES_pim_channel))

lost-synth: $(LOST_TOP)/synth.v
.PHONY: lost-synth

# The patch: endpoints whose function differs between the 1.1 synthesis and the patched one,
# and the patched synthesis' cells that rebuild them on the 1.1 layout
$(LOST_TOP)/patch/patch.tcl: $(LOST_TOP)/synth.v $(ECO_TOP)/synth.v $(ECO_TOP)/final.v $(ECO_TOP)/final.def \
    $(ECO_PAIR)/synth.v flow/lib/eco_patch.py
	@mkdir -p $(@D)
	$(PYTHON) flow/lib/eco_patch.py $(addprefix --liberty ,$(ECO_LIBS)) --block pim_bank_pair=$(ECO_PAIR)/synth.v \
	    --start-synthesis $(ECO_TOP)/synth.v --synthesis $(LOST_TOP)/synth.v --start $(ECO_TOP)/final.v \
	    --def $(ECO_TOP)/final.def --constant scan_en=0 --prefix lost_eco_ --out $@ --report $(@D)/patch.rpt

lost-patch: $(LOST_TOP)/patch/patch.tcl
.PHONY: lost-patch

# The patch mapped onto the spare groups' gates (flow/pim_channel/ringlost_map.py) and checked
# against the patched synthesis, the 1.1 layout's timing at the points that it joins, and the
# assignment of every gate to a spare cell against a delay model (flow/lib/eco_spare_map.py).
# Then, before any layout run, the timing of the new paths from the assignment, with wire
# estimates at the spare cells' places and the 1.1 extraction for the nets that keep their pins.
# If the new paths miss setup at SS or hold at FF, the patch does not fit the spares and make stops.
LOST_MAP := $(LOST_TOP)/map
# The assignment is annealed from several seeds, and the one whose estimate times best is taken
# and then improved in the timer (LOST_STEP=improve in flow/pim_channel/ringlost.tcl)
LOST_SEEDS ?= 1 2 3 4
LOST_MAP_ARGS = $(addprefix --liberty ,$(ECO_LIBS)) --block pim_bank_pair=$(ECO_PAIR)/synth.v \
    --map flow/pim_channel/ringlost_map.py --synthesis $(LOST_TOP)/synth.v --start $(ECO_TOP)/final.v \
    --def $(ECO_TOP)/final.def --bias u_command_port.mrw_addr=7 --bias u_ring_stop.held_addr=7
LOST_STAGE_ENV = START_DIR=$(abspath $(ECO_TOP)) START_SPEF=$(abspath $(LOST_MAP)/unchanged.spef) \
    PARTITION_LEF=$(abspath $(ECO_PAIR)/pim_bank_pair.lef) PARTITION_LIB=$(abspath $(ECO_PAIR)/pim_bank_pair_slow.lib) \
    PNR_SETTINGS=$(abspath $(PNR_TOP_SETTINGS)) BUILD_DIR=$(abspath $(LOST_TOP)) KIT_DIR=$(abspath $(BUILD)/kit) \
    THREADS=$(THREADS) ECO_SETTINGS=$(abspath tools/eco_settings.tcl)

$(LOST_MAP)/assignment.tcl: $(LOST_TOP)/synth.v $(ECO_TOP)/final.v $(ECO_TOP)/final.def $(ECO_TOP)/final.spef \
    $(ECO_PAIR)/synth.v $(ECO_PAIR)/pim_bank_pair.lef flow/lib/eco_spare_map.py flow/lib/eco_patch.py \
    flow/lib/spef_drop_nets.py flow/pim_channel/ringlost_map.py flow/pim_channel/ringlost.tcl
	@rm -rf $(@D) && mkdir -p $(@D) $(LOST_TOP)/logs $(LOST_TOP)/reports
	$(PYTHON) flow/lib/eco_spare_map.py $(LOST_MAP_ARGS) --points $(@D)/points.txt --out $@ --report $(@D)/check.rpt \
	    > $(@D)/check.log 2>&1 || { cat $(@D)/check.log; exit 1; }
	@grep -h "^check" $(@D)/check.log
	$(LOST_STAGE_ENV) POINTS=$(abspath $(@D))/points.txt TIMING=$(abspath $(@D))/timing.txt LOST_STEP=timing \
	    $(PNR) -exit flow/pim_channel/ringlost.tcl > $(LOST_TOP)/logs/timing.log 2>&1 || { tail -20 $(LOST_TOP)/logs/timing.log; exit 1; }
	@for seed in $(LOST_SEEDS); do \
	    $(PYTHON) flow/lib/eco_spare_map.py $(LOST_MAP_ARGS) --timing $(@D)/timing.txt --seed $$seed \
	        --out $(@D)/seed$$seed.tcl --report $(@D)/seed$$seed.rpt --changed-nets $(@D)/seed$$seed.nets \
	        > $(@D)/seed$$seed.log 2>&1 & \
	done; wait
	@estimate() { \
	    $(PYTHON) flow/lib/spef_drop_nets.py --spef $(ECO_TOP)/final.spef --nets $(@D)/$$1.nets --out $(@D)/$$1.spef \
	        > /dev/null || return 1; \
	    $(LOST_STAGE_ENV) START_SPEF=$(abspath $(@D))/$$1.spef ASSIGNMENT=$(abspath $(@D))/$$1.tcl LOST_STEP=estimate \
	        $(PNR) -exit flow/pim_channel/ringlost.tcl > $(@D)/$$1.estimate.log 2>&1 || { tail -20 $(@D)/$$1.estimate.log; return 1; }; \
	    cp $(LOST_TOP)/reports/estimate.rpt $(@D)/$$1.estimate.rpt; \
	    sed -n 's/^Estimate of .*: setup \(-*[0-9.]*\) ps.*hold \(-*[0-9.]*\) ps.*/\1 \2/p' $(@D)/$$1.estimate.log \
	        | awk 'BEGIN {worst = 1e9} {if ($$1 < worst) worst = $$1; if ($$2 < 0) worst = -1e6} END {print worst}' \
	        > $(@D)/$$1.slack; \
	}; \
	best=""; best_slack=-1000000; \
	for seed in $(LOST_SEEDS); do \
	    [ -f $(@D)/seed$$seed.tcl ] || { cat $(@D)/seed$$seed.log; exit 1; }; \
	    grep -q "^bound misses 0" $(@D)/seed$$seed.rpt || { echo "seed $$seed: a wire over the bound"; continue; }; \
	    estimate seed$$seed || exit 1; slack=$$(cat $(@D)/seed$$seed.slack); \
	    echo "seed $$seed: $$(grep -h '^assignment' $(@D)/seed$$seed.rpt); estimate: worst setup $$slack ps"; \
	    if awk "BEGIN {exit !($$slack > $$best_slack)}"; then best=seed$$seed; best_slack=$$slack; fi; \
	done; \
	[ -n "$$best" ] || { echo "lost-map: no seed gave an assignment within the wire bound"; exit 1; }; \
	echo "taken: $$best, estimate $$best_slack ps"; \
	cp $(@D)/$$best.rpt $(@D)/assignment.rpt; cp $(@D)/$$best.nets $(@D)/changed_nets.txt; \
	cp $(@D)/$$best.spef $(@D)/unchanged.spef; \
	$(LOST_STAGE_ENV) START_SPEF=$(abspath $(@D))/unchanged.spef ASSIGNMENT=$(abspath $(@D))/$$best.tcl \
	    IMPROVED=$(abspath $@) LOST_STEP=improve $(PNR) -exit flow/pim_channel/ringlost.tcl > $(@D)/improve.log 2>&1 \
	    || { tail -20 $(@D)/improve.log; rm -f $@; exit 1; }; \
	grep -h "^Improve: [a-z]*_\|^Improve: start\|^Improve: end" $(@D)/improve.log | tee -a $(@D)/assignment.rpt
	@grep -h "^assignment\|^bound\|^nets_changed" $(@D)/assignment.rpt

lost-map: $(LOST_MAP)/assignment.tcl
.PHONY: lost-map

$(LOST_TOP)/reports/estimate.rpt: $(LOST_MAP)/assignment.tcl
	$(LOST_STAGE_ENV) ASSIGNMENT=$(abspath $(LOST_MAP))/assignment.tcl LOST_STEP=estimate \
	    $(PNR) -exit flow/pim_channel/ringlost.tcl > $(LOST_TOP)/logs/estimate.log 2>&1 || { tail -20 $(LOST_TOP)/logs/estimate.log; exit 1; }
	@grep -h "^Estimate" $(LOST_TOP)/logs/estimate.log | tee -a $(LOST_MAP)/assignment.rpt
	@grep -q "^Estimate of the new paths: setup [0-9][0-9.]* ps at the slow corner, hold [0-9]" $(LOST_TOP)/logs/estimate.log \
	    && grep -q "^Estimate of the whole top: setup [0-9][0-9.]* ps at the slow corner, hold [0-9]" $(LOST_TOP)/logs/estimate.log \
	    || { echo "lost-estimate: the patch does not fit the spare cells within timing"; exit 1; }

lost-estimate: $(LOST_TOP)/reports/estimate.rpt
.PHONY: lost-estimate

# The layout run: the spare cells wired as the assignment says, and only the nets whose pins
# changed routed again, on M2 to M5, with every other wire held
LOST_INPUTS := flow/pim_channel/ringlost.tcl flow/lib/eco.tcl $(TOP_SETTINGS) $(TOP_FLOW)/reports.tcl \
    constraints/pim_channel.func.sdc

$(LOST_TOP)/final.sum: FORCE $(LOST_TOP)/reports/estimate.rpt
	$(call content_stamp,$(LOST_INPUTS) $(LOST_MAP)/assignment.tcl $(ECO_TOP)/final.def $(ECO_PAIR)/pim_bank_pair.lef \
	    $(foreach role,slow typical fast,$(ECO_PAIR)/pim_bank_pair_$(role).lib),"$(PNR_VERSION)")

$(LOST_TOP)/final.odb $(LOST_TOP)/final.def $(LOST_TOP)/final.v $(LOST_TOP)/final.spef &: $(LOST_TOP)/final.sum
	$(call eco_stage,flow/pim_channel/ringlost.tcl,$(LOST_TOP),$(LOST_TOP)/logs/ringlost.log,$(LOST_STAGE_ENV) \
	    ASSIGNMENT=$(abspath $(LOST_MAP))/assignment.tcl LOST_STEP=route)

$(LOST_TOP)/final.gds: $(LOST_TOP)/final.def flow/lib/gds.py $(TOP_FLOW)/merge_cells.py $(ECO_PAIR)/eco.gds \
    $(ECO_PAIR)/pim_bank_pair.lef $(MACRO_LEFS_LIST)
	$(PYTHON) flow/lib/gds.py --def $< --tech $(KIT_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(ECO_TOP_LEFS)) \
	    $(addprefix --gds ,$(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(ECO_PAIR)/eco.gds) \
	    --out $(LOST_TOP)/final_streamed.gds
	$(PYTHON) $(TOP_FLOW)/merge_cells.py $(LOST_TOP)/final_streamed.gds --out $@

lost-pim_channel: $(LOST_TOP)/final.gds
.PHONY: lost-pim_channel

# Sign-off extraction and timing views of the 1.2 top, as for 1.1; the partition's are 1.1's
LOST_TOP_EXTRACTION := $(foreach corner,SS TT FF,$(LOST_TOP)/extraction/parasitics/$(corner).spef)
LOST_TOP_LIBS := $(foreach role,$(VIEW_ROLES),$(LOST_TOP)/views/pim_channel_$(role).lib) \
    $(LOST_TOP)/views/pim_channel_view_guard.sdc

$(LOST_TOP)/extraction.sum: FORCE $(LOST_TOP)/final.def $(ECO_PAIR_VIEWS)
	$(call content_stamp,signoff/pim_channel_ringlost.toml signoff/pim_channel.limits.toml $(LOST_TOP)/final.def \
	    $(ECO_PAIR)/pim_bank_pair.lef $(MACRO_LEFS_LIST),"$(SIGNOFF_VERSION)")

$(LOST_TOP_EXTRACTION) &: $(LOST_TOP)/extraction.sum
	$(call eco_extraction,pim_channel_ringlost,$(LOST_TOP))

$(LOST_TOP)/signoff_views.sum: FORCE $(LOST_TOP_EXTRACTION) $(ECO_PAIR_EXTRACTION) $(LOST_TOP)/final.v $(ECO_PAIR)/eco.v \
    $(BUILD)/kit/liberty/done
	$(call content_stamp,$(VIEW_SCRIPTS) constraints/pim_channel.func.sdc $(LOST_TOP)/final.v $(ECO_PAIR)/eco.v \
	    $(LOST_TOP_EXTRACTION) $(ECO_PAIR_EXTRACTION),"$(PNR_VERSION)" "$(VIEW_GUARD_pim_channel) $(VIEW_GUARD_REASON_pim_channel)")

lost_top_view_netlists := $(LOST_TOP)/final.v $(ECO_PAIR)/eco.v
$(LOST_TOP_LIBS) &: $(LOST_TOP)/signoff_views.sum
	$(call signoff_view,pim_channel,$(lost_top_view_netlists),$(LOST_TOP)/extraction/parasitics/SS.spef,pim_bank_pair,$(ECO_PAIR)/extraction/parasitics/SS.spef,constraints/pim_channel.func.sdc,SS,$(LOST_TOP)/views/pim_channel_slow.lib,$(LOST_TOP)/logs/signoff_view_slow.log)
	$(call signoff_view,pim_channel,$(lost_top_view_netlists),$(LOST_TOP)/extraction/parasitics/TT.spef,pim_bank_pair,$(ECO_PAIR)/extraction/parasitics/TT.spef,constraints/pim_channel.func.sdc,TT,$(LOST_TOP)/views/pim_channel_typical.lib,$(LOST_TOP)/logs/signoff_view_typical.log)
	$(call signoff_view,pim_channel,$(lost_top_view_netlists),$(LOST_TOP)/extraction/parasitics/FF.spef,pim_bank_pair,$(ECO_PAIR)/extraction/parasitics/FF.spef,constraints/pim_channel.func.sdc,FF,$(LOST_TOP)/views/pim_channel_fast.lib,$(LOST_TOP)/logs/signoff_view_fast.log)
	$(call view_guard,pim_channel,$(LOST_TOP))

$(LOST_TOP)/views.sum: FORCE $(LOST_TOP)/final.odb
	$(call content_stamp,flow/pim_channel/views.tcl $(TOP_SETTINGS) $(LOST_TOP)/final.def $(ECO_PAIR)/pim_bank_pair.lef,"$(PNR_VERSION)")

$(LOST_TOP)/pim_channel.lef: TOP_BUILD := $(LOST_TOP)
$(LOST_TOP)/pim_channel.lef: PARTITION_LEF := $(ECO_PAIR)/pim_bank_pair.lef
$(LOST_TOP)/pim_channel.lef: PARTITION_LIB := $(ECO_PAIR)/pim_bank_pair_slow.lib
$(LOST_TOP)/pim_channel.lef: $(LOST_TOP)/views.sum
	$(call top_view,SS,$(LOST_TOP)/logs/views_abstract.log)

lost-views-pim_channel: $(LOST_TOP_LIBS) $(LOST_TOP)/pim_channel.lef
.PHONY: lost-views-pim_channel

# The project's own checks on the 1.2 layouts: the partitions are 1.1's. The spare flops left
# off the chains are named one by one, since the one that became RING_LOST matches their pattern.
LOST_SPARE_FLOPS = pim_bank_pair:spare_*_ff*=37 $(addprefix pim_channel:,$(addsuffix =1, \
    $(filter-out $(shell sed -n 's/^set lost_flop {\(.*\)}/\1/p' $(LOST_MAP)/assignment.tcl 2>/dev/null), \
    $(foreach group,$(shell seq 0 18),spare_$(group)_ff8))))
LOST_CHECK_INPUTS = CHECK_PARTITION_DEF=$(ECO_PAIR)/eco.def CHECK_TOP_DEF=$(LOST_TOP)/final.def \
    CHECK_PARTITION_NETLIST=$(ECO_PAIR)/eco.v CHECK_TOP_NETLIST=$(LOST_TOP)/final.v \
    CHECK_PARTITION_SYNTH=$(ECO_PAIR)/synth.v CHECK_PARTITION_LEF=$(ECO_PAIR)/pim_bank_pair.lef \
    CHECKS_DIR=$(LOST_BUILD)/checks CHECK_SCAN_EXEMPT="$(LOST_SPARE_FLOPS)" \
    CHECK_XPROP_FILES="$(call lost_files,pim_channel)"
LOST_FLAT_INPUTS := SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) FLAT_DIR=$(LOST_BUILD)/flat \
    FLAT_TOP_NETLIST=$(ECO_SIGNOFF_DIR)/pim_channel_ringlost/layout/final.v \
    FLAT_PARTITION_NETLIST=$(ECO_SIGNOFF_DIR)/pim_bank_pair_relu/layout/final.v \
    FLAT_TOP_SPEF=$(ECO_SIGNOFF_DIR)/pim_channel_ringlost/parasitics/%.spef \
    FLAT_PARTITION_SPEF=$(ECO_SIGNOFF_DIR)/pim_bank_pair_relu/parasitics/%.spef \
    FLAT_LAYOUTS="$(ECO_SIGNOFF_DIR)/pim_bank_pair_relu/layout/final.def=$(ECO_PAIR)/eco.def \
        $(ECO_SIGNOFF_DIR)/pim_channel_ringlost/layout/final.def=$(LOST_TOP)/final.def"

lost-checks:
	@failed=0; \
	for check in check-floorplan check-scan check-xprop; do \
	    echo "== 1.2 $$check"; \
	    $(MAKE) --no-print-directory $$check $(LOST_CHECK_INPUTS) || failed=1; \
	done; \
	echo "== 1.2 flat-timing"; \
	$(MAKE) --no-print-directory flat-timing $(LOST_FLAT_INPUTS) || failed=1; \
	exit $$failed
.PHONY: lost-checks

# Hand-off of release 1.2: the top's set from its metal fix, with the 1.1 partition's
LOST_HANDOFF_DIR ?= $(LOST_BUILD)/handoff
LOST_SIGNOFF_LEVELS := $(LOST_BUILD)/signoff_levels
LOST_HANDOFF_SETTINGS := HANDOFF_DIR=$(LOST_HANDOFF_DIR) HANDOFF_WORK=$(LOST_BUILD)/handoff_sdc \
    HANDOFF_CONFIG_pim_bank_pair=pim_bank_pair_relu HANDOFF_CONFIG_pim_channel=pim_channel_ringlost \
    SIGNOFF_DIR=$(LOST_SIGNOFF_LEVELS) HANDOFF_CHECK_DIR=$(LOST_BUILD)/handoff_check \
    VIEW_ACCURACY_DIR=$(LOST_BUILD)/view_accuracy

lost-signoff-levels:
	@mkdir -p $(LOST_SIGNOFF_LEVELS)
	@ln -sfn $(abspath $(ECO_SIGNOFF_DIR))/pim_bank_pair_relu $(LOST_SIGNOFF_LEVELS)/pim_bank_pair
	@ln -sfn $(abspath $(ECO_SIGNOFF_DIR))/pim_channel_ringlost $(LOST_SIGNOFF_LEVELS)/pim_channel

handoff-1.2: SIGNOFF_DIR := $(LOST_SIGNOFF_LEVELS)
handoff-1.2: eco-pim_bank_pair eco-signoff-views-pim_bank_pair lost-pim_channel lost-views-pim_channel lost-signoff-levels
	$(PYTHON) flow/lib/handoff.py --out $(LOST_HANDOFF_DIR) \
	    $(call handoff_level,pim_bank_pair,$(ECO_PAIR),$(ECO_PAIR)/eco.gds,$(ECO_PAIR)/eco.v,$(ECO_PAIR)/eco.def,$(ECO_PAIR)/eco.spef) \
	    $(call handoff_level,pim_channel,$(LOST_TOP),$(LOST_TOP)/final.gds,$(LOST_TOP)/final.v,$(LOST_TOP)/final.def,$(LOST_TOP)/final.spef)
	$(MAKE) --no-print-directory handoff-sdc $(LOST_HANDOFF_SETTINGS)

handoff-check-1.2: lost-signoff-levels
	$(MAKE) --no-print-directory handoff-set-check $(LOST_HANDOFF_SETTINGS)

.PHONY: lost-signoff-levels handoff-1.2 handoff-check-1.2

# Masks of the fix: the 1.1 and 1.2 top layouts compared layer by layer
lost-masks: $(LOST_TOP)/final.gds $(ECO_TOP)/final.gds flow/lib/layer_diff.py
	$(PYTHON) flow/lib/layer_diff.py --before $(ECO_TOP)/final.gds --after $(LOST_TOP)/final.gds \
	    --layers $(KIT_DIR)/KLayout/asap7.lyp --report $(LOST_TOP)/reports/masks.rpt
.PHONY: lost-masks

# The README's picture of the 1.2 top, with the spare cells that the fix took in red, the other
# spare cells in blue and the nets that it routed again in yellow
lost-readme-picture: $(LOST_TOP)/final.gds $(LOST_TOP)/final.def $(LOST_MAP)/assignment.tcl flow/lib/eco_picture.py
	sed -n 's/^    \[list {\([^}]*\)} {lost_eco_.*/\1/p; s/^set lost_flop {\(.*\)}/\1/p' $(LOST_MAP)/assignment.tcl > $(LOST_TOP)/reports/used_spares.txt
	$(PYTHON) flow/lib/eco_picture.py --gds $(LOST_TOP)/final.gds --def $(LOST_TOP)/final.def \
	    --partition-def $(ECO_PAIR)/eco.def --layers $(KIT_DIR)/KLayout/asap7.lyp \
	    --used $(LOST_TOP)/reports/used_spares.txt --nets $(LOST_MAP)/changed_nets.txt \
	    --out doc/images/pim_channel_ringlost_layout.png
.PHONY: lost-readme-picture
