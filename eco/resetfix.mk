# Releases 1.2.1 and 2.0.1: the core reset mended in the ring stop and the instruction buffer
#
# The fix is one RTL patch and one bench patch, which go on after every earlier patch of each
# grade: on release 1.2's copy for the 1,066 MHz grade and on release 2.0's for the 9600 grade.
# Each grade's top is then changed by an ECO on its released layout. The partitions do not change.

FIX_PATCHES := eco/resetfix/rtl.patch $(wildcard eco/resetfix/bench.patch)
FIX_BUILD := $(BUILD)/resetfix
FIX_SRC := $(FIX_BUILD)/src
FIX_9600_BUILD := $(BUILD)/9600/resetfix
FIX_9600_SRC := $(FIX_9600_BUILD)/src

# $(call fix_copy,BUILD,BASE_PATCHES)
define fix_copy
$(1)/src.sum: FORCE
	$$(call content_stamp,$(2) $$(FIX_PATCHES) $$(wildcard rtl/*.sv tb/*.sv),)

$(1)/src/done: $(1)/src.sum
	rm -rf $(1)/src && mkdir -p $(1)/src && cp -r rtl tb $(1)/src/
	for patch in $(2) $$(FIX_PATCHES); do \
	    patch -d $(1)/src -p1 --no-backup-if-mismatch --quiet < $$$$patch || exit 1; \
	done
	@touch $$@
endef
$(eval $(call fix_copy,$(FIX_BUILD),$(LOST_PATCHES)))
$(eval $(call fix_copy,$(FIX_9600_BUILD),$(GRADE_9600_PATCHES)))

resetfix-src: $(FIX_SRC)/done $(FIX_9600_SRC)/done $(FIX_9600_BUILD)/faults/done
.PHONY: resetfix-src

# Synthesis of each grade's mended top: the reference of its ECO netlist, with the grade's
# script, libraries and constraints
FIX_TOP := $(FIX_BUILD)/pim_channel
FIX_9600_TOP := $(FIX_9600_BUILD)/pim_channel

# $(call fix_synth,TOP_BUILD,SRC_DONE,DESIGN,SDC)
define fix_synth
$(1)/synth/inputs.sum: FORCE $(2) | $$(MACRO_LIBS_LIST)
	$$(call content_stamp,$$(call design_files,$(3)) $(4) tools/synth.tcl designs/$(3).json $$(MACRO_LIBS_LIST) \
	    $$(SLOW_LIBS) $$(macro_libs),"$$(TOOL_VERSIONS)" $$(SYNTH_EFFORT) $$(BLACKBOXES_pim_channel))

$(1)/synth.v: $(1)/synth/inputs.sum
	$$(call synthesize,pim_channel,$$(call design_files,$(3)),$$(strip $$(SLOW_LIBS) $$(macro_libs)),$(4),$$@,$(1)/synth,$$(BLACKBOXES_pim_channel))
endef
$(eval $(call fix_synth,$(FIX_TOP),$(FIX_SRC)/done,pim_channel_resetfix,constraints/pim_channel.func.sdc))
$(eval $(call fix_synth,$(FIX_9600_TOP),$(FIX_9600_SRC)/done,pim_channel_9600_resetfix,constraints/pim_channel_9600.func.sdc))

resetfix-synth: $(FIX_TOP)/synth.v $(FIX_9600_TOP)/synth.v
.PHONY: resetfix-synth

# The patch of each grade: the endpoints whose function differs between the released top's
# synthesis and the mended one, rebuilt on the released layout from the mended synthesis' cells.
# The synchronizers' new output registers stay off the chains, as the layout keeps every
# synchronizer register (scan_keep_off in flow/pim_channel/setup.tcl).
# The new enables differ from the old only while the reset stage is low in a write of the
# fourth byte to one entry, which uniform patterns hardly ever reach, so half the patterns hold
# the registers of such a write. At 8,192 uniform patterns the patch missed 31 of the 32 entries.
FIX_PATCH_BIAS := --bias u_command_port.mrw_addr=0x0b --bias u_command_port.mrw_valid=1 --bias u_sequencer.state=0 \
    --bias u_instr_buffer.byte_count=0,1,3 --bias u_ring_stop.held_addr=0x0b --bias u_ring_stop.held_write=1

# Each synchronizer's new output register takes the place of the old one and drives its net, so
# that the ring stop's logic, which reads it as before, stays as it is
FIX_PATCH_REPLACE := --replace u_ring_reset_sync.rst_n_out --replace u_ring_core_reset_sync.rst_n_out

# $(call fix_patch,TOP_BUILD,START_TOP,PARTITION_SYNTH)
define fix_patch
$(1)/patch/patch.tcl: $(1)/synth.v $(2)/synth.v $(2)/final.v $(2)/final.def $(3) flow/lib/eco_patch.py
	@mkdir -p $$(@D)
	$$(PYTHON) flow/lib/eco_patch.py $$(addprefix --liberty ,$$(ECO_LIBS)) --block pim_bank_pair=$(3) \
	    --start-synthesis $(2)/synth.v --synthesis $(1)/synth.v --start $(2)/final.v --def $(2)/final.def \
	    --constant scan_en=0 --keep-off 'u_*reset_sync.*' $$(FIX_PATCH_REPLACE) $$(FIX_PATCH_BIAS) --words 256 --buffered-ports \
	    --prefix reset_eco_ \
	    --out $$@ --report $$(@D)/patch.rpt
endef
$(eval $(call fix_patch,$(FIX_TOP),$(LOST_TOP),$(ECO_PAIR)/synth.v))
$(eval $(call fix_patch,$(FIX_9600_TOP),$(GRADE_9600_TOP),$(GRADE_9600_PAIR)/synth.v))

resetfix-patch: $(FIX_TOP)/patch/patch.tcl $(FIX_9600_TOP)/patch/patch.tcl
.PHONY: resetfix-patch

# The ECO on each grade's released top: the patch's cells on free sites beside their logic, and
# only the nets whose pins changed routed again, with every other wire held
FIX_INPUTS := flow/pim_channel/resetfix.tcl flow/lib/eco.tcl $(TOP_SETTINGS) $(TOP_FLOW)/reports.tcl

# $(call fix_layout,TOP_BUILD,START_TOP,PARTITION_LEF,PARTITION_LIB,GRADE,SDC_FILES,PARTITION_GDS)
define fix_layout
$(1)/final.sum: FORCE $(1)/patch/patch.tcl $(2)/final.def
	$$(call content_stamp,$$(FIX_INPUTS) $(6) $(1)/patch/patch.tcl $(2)/final.def $(2)/final.spef $(3) \
	    $(foreach role,slow typical fast,$(dir $(4))pim_bank_pair_$(role).lib),"$$(PNR_VERSION)" $(5))

$(1)/final.odb $(1)/final.def $(1)/final.v $(1)/final.spef &: $(1)/final.sum
	$$(call eco_stage,flow/pim_channel/resetfix.tcl,$(1),$(1)/logs/resetfix.log,START_DIR=$$(abspath $(2)) \
	    PARTITION_LEF=$$(abspath $(3)) PARTITION_LIB=$$(abspath $(4)) PNR_SETTINGS=$$(abspath $$(PNR_TOP_SETTINGS)) \
	    $(if $(5),GRADE=$(5)))

$(1)/final.gds: $(1)/final.def flow/lib/gds.py $$(TOP_FLOW)/merge_cells.py $(7) $(3) $$(MACRO_LEFS_LIST)
	$$(PYTHON) flow/lib/gds.py --def $$< --tech $$(KIT_DIR)/KLayout/asap7.lyt \
	    $$(addprefix --lef ,$$(KIT_DIR)/lef/asap7_tech_1x_201209.lef $$(foreach vt,R L SL,$$(KIT_DIR)/lef/asap7sc7p5t_28_$$(vt)_1x_220121a.lef) \
	        $$(shell cat $$(MACRO_LEFS_LIST) 2>/dev/null) $(3)) \
	    $$(addprefix --gds ,$$(foreach vt,R L SL,$$(KIT_DIR)/gds/asap7sc7p5t_28_$$(vt)_220121a.gds) $(7)) \
	    --out $(1)/final_streamed.gds
	$$(PYTHON) $$(TOP_FLOW)/merge_cells.py $(1)/final_streamed.gds --out $$@
endef
$(eval $(call fix_layout,$(FIX_TOP),$(LOST_TOP),$(ECO_PAIR)/pim_bank_pair.lef,$(ECO_PAIR)/pim_bank_pair_slow.lib,,constraints/pim_channel.func.sdc,$(ECO_PAIR)/eco.gds))
$(eval $(call fix_layout,$(FIX_9600_TOP),$(GRADE_9600_TOP),$(GRADE_9600_PAIR)/pim_bank_pair.lef,$(GRADE_9600_PAIR)/views/pim_bank_pair_slow.lib,9600,constraints/pim_channel_9600.func.sdc constraints/pim_channel_9600.views.sdc,$(GRADE_9600_PAIR)/eco.gds))

resetfix-pim_channel: $(FIX_TOP)/final.gds
resetfix-pim_channel_9600: $(FIX_9600_TOP)/final.gds $(FIX_9600_BUILD)/faults/done
.PHONY: resetfix-pim_channel resetfix-pim_channel_9600

# Sign-off extraction, timing views and abstract of each mended top, as for its start; the
# partition and its views are the start's
# $(call fix_views,TOP_BUILD,CONFIG,LIMITS,SDC,PAIR_BUILD,PAIR_VIEWS,PARTITION_LEF,PARTITION_LIB,GRADE)
define fix_views
$(1)_EXTRACTION := $(foreach corner,SS TT FF,$(1)/extraction/parasitics/$(corner).spef)
$(1)_LIBS := $(foreach role,$(VIEW_ROLES),$(1)/views/pim_channel_$(role).lib) $(1)/views/pim_channel_view_guard.sdc

$(1)/extraction.sum: FORCE $(1)/final.def $(6)
	$$(call content_stamp,signoff/$(2).toml signoff/$(3).limits.toml $(1)/final.def $(7) $$(MACRO_LEFS_LIST),"$$(SIGNOFF_VERSION)")

$$($(1)_EXTRACTION) &: $(1)/extraction.sum
	$$(call eco_extraction,$(2),$(1))

$(1)/signoff_views.sum: FORCE $$($(1)_EXTRACTION) $(5)/extraction/parasitics/SS.spef $(1)/final.v $(5)/eco.v $$(BUILD)/kit/liberty/done
	$$(call content_stamp,$$(VIEW_SCRIPTS) $(4) $(1)/final.v $(5)/eco.v $$($(1)_EXTRACTION) \
	    $(foreach corner,SS TT FF,$(5)/extraction/parasitics/$(corner).spef),"$$(PNR_VERSION)" \
	    "$$(VIEW_GUARD_pim_channel) $$(VIEW_GUARD_REASON_pim_channel)")

$$($(1)_LIBS) &: $(1)/signoff_views.sum
	$$(call signoff_view,pim_channel,$(1)/final.v $(5)/eco.v,$(1)/extraction/parasitics/SS.spef,pim_bank_pair,$(5)/extraction/parasitics/SS.spef,$(4),SS,$(1)/views/pim_channel_slow.lib,$(1)/logs/signoff_view_slow.log)
	$$(call signoff_view,pim_channel,$(1)/final.v $(5)/eco.v,$(1)/extraction/parasitics/TT.spef,pim_bank_pair,$(5)/extraction/parasitics/TT.spef,$(4),TT,$(1)/views/pim_channel_typical.lib,$(1)/logs/signoff_view_typical.log)
	$$(call signoff_view,pim_channel,$(1)/final.v $(5)/eco.v,$(1)/extraction/parasitics/FF.spef,pim_bank_pair,$(5)/extraction/parasitics/FF.spef,$(4),FF,$(1)/views/pim_channel_fast.lib,$(1)/logs/signoff_view_fast.log)
	$$(call view_guard,pim_channel,$(1))

$(1)/views.sum: FORCE $(1)/final.odb
	$$(call content_stamp,flow/pim_channel/views.tcl $$(TOP_SETTINGS) $(1)/final.def $(7),"$$(PNR_VERSION)" $(9))

$(1)/pim_channel.lef: TOP_BUILD := $(1)
$(1)/pim_channel.lef: PARTITION_LEF := $(7)
$(1)/pim_channel.lef: PARTITION_LIB := $(8)
$(1)/pim_channel.lef: $(1)/views.sum
	$$(call top_view,SS,$(1)/logs/views_abstract.log)
endef
$(eval $(call fix_views,$(FIX_TOP),pim_channel_resetfix,pim_channel,constraints/pim_channel.func.sdc,$(ECO_PAIR),$(ECO_PAIR_VIEWS),$(ECO_PAIR)/pim_bank_pair.lef,$(ECO_PAIR)/pim_bank_pair_slow.lib,))
$(eval $(call fix_views,$(FIX_9600_TOP),pim_channel_9600_resetfix,pim_channel_9600,constraints/pim_channel_9600.func.sdc,$(GRADE_9600_PAIR),$(foreach role,$(VIEW_ROLES),$(GRADE_9600_PAIR)/views/pim_bank_pair_$(role).lib),$(GRADE_9600_PAIR)/pim_bank_pair.lef,$(GRADE_9600_PAIR)/views/pim_bank_pair_slow.lib,9600))

resetfix-views: $($(FIX_TOP)_LIBS) $(FIX_TOP)/pim_channel.lef $($(FIX_9600_TOP)_LIBS) $(FIX_9600_TOP)/pim_channel.lef
.PHONY: resetfix-views

# The ring stop with every register seeing a reset's fall at its own time: no transfer error on
# the mended copies, and the errors of the fault on release 1.2's copy
reset-skew: resetfix-src
	$(PYTHON) checks/reset_skew.py --src $(FIX_SRC) --work $(FIX_BUILD)/reset_skew --period-ns 0.938
	$(PYTHON) checks/reset_skew.py --src $(FIX_9600_SRC) --work $(FIX_9600_BUILD)/reset_skew --period-ns 0.833

reset-skew-before: lost-src
	$(PYTHON) checks/reset_skew.py --src $(LOST_SRC) --work $(LOST_BUILD)/reset_skew --period-ns 0.938 --expect fail
.PHONY: reset-skew reset-skew-before

# The project's own checks on the mended tops, with the partitions of their start. The
# synchronizers' new output registers stay off the chains, as every synchronizer register does,
# and are listed with the spare flops.
FIX_SYNC_FLOPS := pim_channel:u_ring_*reset_sync.rst_n_out*=2
FIX_CHECK_INPUTS = CHECK_PARTITION_DEF=$(ECO_PAIR)/eco.def CHECK_TOP_DEF=$(FIX_TOP)/final.def \
    CHECK_PARTITION_NETLIST=$(ECO_PAIR)/eco.v CHECK_TOP_NETLIST=$(FIX_TOP)/final.v \
    CHECK_PARTITION_SYNTH=$(ECO_PAIR)/synth.v CHECK_PARTITION_LEF=$(ECO_PAIR)/pim_bank_pair.lef \
    CHECKS_DIR=$(FIX_BUILD)/checks CHECK_SCAN_EXEMPT="$(LOST_SPARE_FLOPS) $(FIX_SYNC_FLOPS)" \
    CHECK_XPROP_FILES="$(call design_files,pim_channel_resetfix)"
FIX_FLAT_INPUTS = SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) FLAT_DIR=$(FIX_BUILD)/flat \
    FLAT_TOP_NETLIST=$(ECO_SIGNOFF_DIR)/pim_channel_resetfix/layout/final.v \
    FLAT_PARTITION_NETLIST=$(ECO_SIGNOFF_DIR)/pim_bank_pair_relu/layout/final.v \
    FLAT_TOP_SPEF=$(ECO_SIGNOFF_DIR)/pim_channel_resetfix/parasitics/%.spef \
    FLAT_PARTITION_SPEF=$(ECO_SIGNOFF_DIR)/pim_bank_pair_relu/parasitics/%.spef \
    FLAT_LAYOUTS="$(ECO_SIGNOFF_DIR)/pim_bank_pair_relu/layout/final.def=$(ECO_PAIR)/eco.def \
        $(ECO_SIGNOFF_DIR)/pim_channel_resetfix/layout/final.def=$(FIX_TOP)/final.def"
FIX_9600_CHECK_INPUTS = CHECK_PARTITION_DEF=$(GRADE_9600_PAIR)/eco.def CHECK_TOP_DEF=$(FIX_9600_TOP)/final.def \
    CHECK_PARTITION_NETLIST=$(GRADE_9600_PAIR)/eco.v CHECK_TOP_NETLIST=$(FIX_9600_TOP)/final.v \
    CHECK_PARTITION_SYNTH=$(GRADE_9600_PAIR)/synth.v CHECK_PARTITION_LEF=$(GRADE_9600_PAIR)/pim_bank_pair.lef \
    CHECKS_DIR=$(FIX_9600_BUILD)/checks CHECK_SCAN_EXEMPT="$(GRADE_9600_SPARE_FLOPS) $(FIX_SYNC_FLOPS)" \
    CHECK_XPROP_FILES="$(call design_files,pim_channel_9600_resetfix)" CHECK_XPROP_PERIOD=0.833
FIX_9600_FLAT_INPUTS = SIGNOFF_DIR=$(SIGNOFF_DIR) FLAT_DIR=$(FIX_9600_BUILD)/flat \
    FLAT_MODES="func constraints/pim_channel_9600.func.sdc shift constraints/pim_channel_9600.shift.sdc" \
    FLAT_TOP_NETLIST=$(SIGNOFF_DIR)/pim_channel_9600_resetfix/layout/final.v \
    FLAT_PARTITION_NETLIST=$(SIGNOFF_DIR)/pim_bank_pair_9600/layout/final.v \
    FLAT_TOP_SPEF=$(SIGNOFF_DIR)/pim_channel_9600_resetfix/parasitics/%.spef \
    FLAT_PARTITION_SPEF=$(SIGNOFF_DIR)/pim_bank_pair_9600/parasitics/%.spef \
    FLAT_LAYOUTS="$(SIGNOFF_DIR)/pim_bank_pair_9600/layout/final.def=$(GRADE_9600_PAIR)/eco.def \
        $(SIGNOFF_DIR)/pim_channel_9600_resetfix/layout/final.def=$(FIX_9600_TOP)/final.def"

resetfix-checks:
	@failed=0; \
	for check in check-floorplan check-scan check-xprop; do \
	    echo "== 1.2.1 $$check"; \
	    $(MAKE) --no-print-directory $$check $(FIX_CHECK_INPUTS) || failed=1; \
	    echo "== 2.0.1 $$check"; \
	    $(MAKE) --no-print-directory $$check $(FIX_9600_CHECK_INPUTS) || failed=1; \
	done; \
	echo "== 1.2.1 flat-timing"; \
	$(MAKE) --no-print-directory flat-timing $(FIX_FLAT_INPUTS) || failed=1; \
	echo "== 2.0.1 flat-timing"; \
	$(MAKE) --no-print-directory flat-timing $(FIX_9600_FLAT_INPUTS) || failed=1; \
	exit $$failed
.PHONY: resetfix-checks

# Hand-off of releases 1.2.1 and 2.0.1: each mended top's set, with its start's partition
FIX_SIGNOFF_RUNS := $(or $(SIGNOFF_DIR),$(BUILD)/signoff)

# $(call fix_handoff,RELEASE,FIX_BUILD,TOP,PAIR,PAIR_CONFIG,TOP_CONFIG,PAIR_TARGETS)
define fix_handoff
$(2)/signoff_levels:
	@mkdir -p $$@

handoff-$(1): SIGNOFF_DIR := $(2)/signoff_levels
handoff-$(1): $(7) $(3)/final.gds $$($(3)_LIBS) $(3)/pim_channel.lef | $(2)/signoff_levels
	@ln -sfn $$(abspath $$(FIX_SIGNOFF_RUNS))/$(5) $(2)/signoff_levels/pim_bank_pair
	@ln -sfn $$(abspath $$(FIX_SIGNOFF_RUNS))/$(6) $(2)/signoff_levels/pim_channel
	$$(PYTHON) flow/lib/handoff.py --out $(2)/handoff \
	    $$(call handoff_level,pim_bank_pair,$(4),$(4)/eco.gds,$(4)/eco.v,$(4)/eco.def,$(4)/eco.spef) \
	    $$(call handoff_level,pim_channel,$(3),$(3)/final.gds,$(3)/final.v,$(3)/final.def,$(3)/final.spef)
	$$(MAKE) --no-print-directory handoff-sdc HANDOFF_DIR=$(2)/handoff HANDOFF_WORK=$(2)/handoff_sdc \
	    HANDOFF_CONFIG_pim_bank_pair=$(5) HANDOFF_CONFIG_pim_channel=$(6) SIGNOFF_DIR=$(2)/signoff_levels

handoff-check-$(1): | $(2)/signoff_levels
	@ln -sfn $$(abspath $$(FIX_SIGNOFF_RUNS))/$(5) $(2)/signoff_levels/pim_bank_pair
	@ln -sfn $$(abspath $$(FIX_SIGNOFF_RUNS))/$(6) $(2)/signoff_levels/pim_channel
	$$(MAKE) --no-print-directory handoff-set-check HANDOFF_DIR=$(2)/handoff HANDOFF_WORK=$(2)/handoff_sdc \
	    HANDOFF_CONFIG_pim_bank_pair=$(5) HANDOFF_CONFIG_pim_channel=$(6) SIGNOFF_DIR=$(2)/signoff_levels \
	    HANDOFF_CHECK_DIR=$(2)/handoff_check VIEW_ACCURACY_DIR=$(2)/view_accuracy

.PHONY: handoff-$(1) handoff-check-$(1)
endef
$(eval $(call fix_handoff,1.2.1,$(FIX_BUILD),$(FIX_TOP),$(ECO_PAIR),pim_bank_pair_relu,pim_channel_resetfix,eco-pim_bank_pair eco-signoff-views-pim_bank_pair))
$(eval $(call fix_handoff,2.0.1,$(FIX_9600_BUILD),$(FIX_9600_TOP),$(GRADE_9600_PAIR),pim_bank_pair_9600,pim_channel_9600_resetfix,layouts-9600))

# The mend's planted faults, written against the 1,066 MHz copy and carried onto the 9600 copy
# by the grade's script, each seen to apply there
FIX_FAULTS := $(wildcard eco/resetfix/faults/*.patch)

$(FIX_9600_BUILD)/faults/done: $(FIX_9600_SRC)/done grade/faults.py $(FIX_FAULTS)
	$(PYTHON) grade/faults.py --src $(FIX_9600_SRC) --own eco/resetfix/faults/9600 --out $(@D) $(FIX_FAULTS)
	@touch $@

resetfix-faults: $(FIX_9600_BUILD)/faults/done
.PHONY: resetfix-faults

# The survivors' proofs on the mended copies, whose top mutation runs leave the same two survivors
prove-mutants-resetfix: resetfix-src
	$(MAKE) --no-print-directory prove-mutants MUTANTS_SRC=$(FIX_SRC) MUTANTS_DESIGN=pim_channel_resetfix \
	    MUTANTS_BUILD=$(FIX_BUILD)/mutants

prove-mutants-resetfix-9600: resetfix-src
	$(MAKE) --no-print-directory prove-mutants MUTANTS_SRC=$(FIX_9600_SRC) MUTANTS_DESIGN=pim_channel_9600_resetfix \
	    MUTANTS_BUILD=$(FIX_9600_BUILD)/mutants
.PHONY: prove-mutants-resetfix prove-mutants-resetfix-9600

# The README's pictures of the mended tops, with the cells that the ECO added in red, the spare
# cells in blue and the nets that it routed again in yellow
# $(call fix_picture,TOP_BUILD,PAIR_DEF,IMAGE)
define fix_picture
	$(PYTHON) flow/lib/eco_picture.py --gds $(1)/final.gds --def $(1)/final.def --partition-def $(2) \
	    --layers $(KIT_DIR)/KLayout/asap7.lyp --used $(1)/reports/added_cells.txt --nets $(1)/reports/changed_nets.txt \
	    --out doc/images/$(3)
endef

resetfix-readme-pictures: $(FIX_TOP)/final.gds $(FIX_9600_TOP)/final.gds flow/lib/eco_picture.py
	$(call fix_picture,$(FIX_TOP),$(ECO_PAIR)/eco.def,pim_channel_resetfix_layout.png)
	$(call fix_picture,$(FIX_9600_TOP),$(GRADE_9600_PAIR)/eco.def,pim_channel_9600_resetfix_layout.png)
.PHONY: resetfix-readme-pictures
