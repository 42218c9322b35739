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
