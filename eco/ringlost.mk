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
	$(PYTHON) flow/lib/eco_spare_map.py $(LOST_MAP_ARGS) --timing $(@D)/timing.txt --out $@ --report $(@D)/assignment.rpt \
	    --changed-nets $(@D)/changed_nets.txt > $(@D)/assignment.log 2>&1 || { cat $(@D)/assignment.log; rm -f $@; exit 1; }
	@grep -h "^assignment\|^bound\|^nets_changed" $(@D)/assignment.rpt
	$(PYTHON) flow/lib/spef_drop_nets.py --spef $(ECO_TOP)/final.spef --nets $(@D)/changed_nets.txt --out $(@D)/unchanged.spef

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
