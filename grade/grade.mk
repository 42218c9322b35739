# Release 2.0: the 9600 speed grade, clk at 0.833 ns
#
# The grade's RTL is release 1.2's function in one patched copy: rtl/ with the patches of 1.1
# and 1.2, and the bench with theirs, as the lock holds them, then the grade's own patch
# (grade/9600/rtl.patch), whose every hunk names the path that it speeds up and changes no
# cycle at any port. Its levels are built by the same flow as 1.0's with GRADE=9600, in
# $(BUILD)/9600.

GRADE_9600_BUILD := $(BUILD)/9600
GRADE_9600_SRC := $(GRADE_9600_BUILD)/src
GRADE_9600_PATCHES := $(LOST_PATCHES) grade/9600/rtl.patch

$(GRADE_9600_BUILD)/src.sum: FORCE
	$(call content_stamp,$(GRADE_9600_PATCHES) $(wildcard rtl/*.sv tb/*.sv),)

$(GRADE_9600_SRC)/done: $(GRADE_9600_BUILD)/src.sum
	rm -rf $(GRADE_9600_SRC) && mkdir -p $(GRADE_9600_SRC) && cp -r rtl tb $(GRADE_9600_SRC)/
	for patch in $(GRADE_9600_PATCHES); do \
	    patch -d $(GRADE_9600_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	@touch $@

# The planted faults of releases 1.0, 1.1 and 1.2, carried onto the grade's copy: each patch with
# its paths moved to $(GRADE_9600_SRC), or the grade's own version of it where grade/9600/faults/
# holds one, and each seen to apply there. The grade's configurations name them.
GRADE_9600_FAULTS := $(wildcard tests/cases/fault_*.patch) $(wildcard eco/faults/*.patch) $(wildcard eco/ringlost/faults/*.patch)

$(GRADE_9600_BUILD)/faults/done: $(GRADE_9600_SRC)/done grade/faults.py $(GRADE_9600_FAULTS) $(wildcard grade/9600/faults/*.patch)
	$(PYTHON) grade/faults.py --src $(GRADE_9600_SRC) --own grade/9600/faults --out $(@D) $(GRADE_9600_FAULTS)
	@touch $@

grade-src-9600: $(GRADE_9600_SRC)/done $(GRADE_9600_BUILD)/faults/done
.PHONY: grade-src-9600

# The grade's layouts: both levels to GDS, partition first, with the sign-off views of each
# level that the top and the hand-off read
GRADE_9600_LAYOUTS := final-pim_bank_pair signoff-views-pim_bank_pair final-pim_channel views-pim_channel
layouts-9600: grade-src-9600
	$(MAKE) --no-print-directory GRADE=9600 $(GRADE_9600_LAYOUTS)
.PHONY: layouts-9600

# The project's own checks on the grade's layouts. The spare flops stay off the chains, and the
# four-state reset runs at 0.833 ns with the reset held for its minimum there.
GRADE_9600_PAIR := $(GRADE_9600_BUILD)/pim_bank_pair
GRADE_9600_TOP := $(GRADE_9600_BUILD)/pim_channel
GRADE_9600_SPARE_FLOPS := pim_bank_pair:spare_*_ff*=37 pim_channel:spare_*_ff*=19
GRADE_9600_CHECK_INPUTS = CHECK_PARTITION_DEF=$(GRADE_9600_PAIR)/eco.def CHECK_TOP_DEF=$(GRADE_9600_TOP)/final.def \
    CHECK_PARTITION_NETLIST=$(GRADE_9600_PAIR)/eco.v CHECK_TOP_NETLIST=$(GRADE_9600_TOP)/final.v \
    CHECK_PARTITION_SYNTH=$(GRADE_9600_PAIR)/synth.v CHECK_PARTITION_LEF=$(GRADE_9600_PAIR)/pim_bank_pair.lef \
    CHECKS_DIR=$(GRADE_9600_BUILD)/checks CHECK_SCAN_EXEMPT="$(GRADE_9600_SPARE_FLOPS)" \
    CHECK_XPROP_FILES="$(call design_files,pim_channel_9600)" CHECK_XPROP_PERIOD=0.833
GRADE_9600_FLAT_INPUTS = SIGNOFF_DIR=$(SIGNOFF_DIR) FLAT_DIR=$(GRADE_9600_BUILD)/flat \
    FLAT_MODES="func constraints/pim_channel_9600.func.sdc shift constraints/pim_channel_9600.shift.sdc" \
    FLAT_TOP_NETLIST=$(SIGNOFF_DIR)/pim_channel_9600/layout/final.v \
    FLAT_PARTITION_NETLIST=$(SIGNOFF_DIR)/pim_bank_pair_9600/layout/final.v \
    FLAT_TOP_SPEF=$(SIGNOFF_DIR)/pim_channel_9600/parasitics/%.spef \
    FLAT_PARTITION_SPEF=$(SIGNOFF_DIR)/pim_bank_pair_9600/parasitics/%.spef \
    FLAT_LAYOUTS="$(SIGNOFF_DIR)/pim_bank_pair_9600/layout/final.def=$(GRADE_9600_PAIR)/eco.def \
        $(SIGNOFF_DIR)/pim_channel_9600/layout/final.def=$(GRADE_9600_TOP)/final.def"

checks-9600:
	@failed=0; \
	for check in check-floorplan check-scan check-xprop; do \
	    echo "== 2.0 $$check"; \
	    $(MAKE) --no-print-directory $$check $(GRADE_9600_CHECK_INPUTS) || failed=1; \
	done; \
	echo "== 2.0 flat-timing"; \
	$(MAKE) --no-print-directory flat-timing $(GRADE_9600_FLAT_INPUTS) || failed=1; \
	exit $$failed
.PHONY: checks-9600

# Hand-off of release 2.0: both levels of the grade, read back with the grade's own modes
GRADE_9600_HANDOFF_DIR ?= $(GRADE_9600_BUILD)/handoff
GRADE_9600_SIGNOFF_LEVELS := $(GRADE_9600_BUILD)/signoff_levels
GRADE_9600_SIGNOFF_RUNS := $(or $(SIGNOFF_DIR),$(BUILD)/signoff)
GRADE_9600_HANDOFF_SETTINGS := HANDOFF_DIR=$(GRADE_9600_HANDOFF_DIR) HANDOFF_WORK=$(GRADE_9600_BUILD)/handoff_sdc \
    HANDOFF_CONFIG_pim_bank_pair=pim_bank_pair_9600 HANDOFF_CONFIG_pim_channel=pim_channel_9600 \
    SIGNOFF_DIR=$(GRADE_9600_SIGNOFF_LEVELS) HANDOFF_CHECK_DIR=$(GRADE_9600_BUILD)/handoff_check \
    VIEW_ACCURACY_DIR=$(GRADE_9600_BUILD)/view_accuracy

grade-9600-signoff-levels:
	@mkdir -p $(GRADE_9600_SIGNOFF_LEVELS)
	@ln -sfn $(abspath $(GRADE_9600_SIGNOFF_RUNS))/pim_bank_pair_9600 $(GRADE_9600_SIGNOFF_LEVELS)/pim_bank_pair
	@ln -sfn $(abspath $(GRADE_9600_SIGNOFF_RUNS))/pim_channel_9600 $(GRADE_9600_SIGNOFF_LEVELS)/pim_channel

handoff-2.0: SIGNOFF_DIR := $(GRADE_9600_SIGNOFF_LEVELS)
handoff-2.0: layouts-9600 grade-9600-signoff-levels
	$(PYTHON) flow/lib/handoff.py --out $(GRADE_9600_HANDOFF_DIR) \
	    $(call handoff_level,pim_bank_pair,$(GRADE_9600_PAIR),$(GRADE_9600_PAIR)/eco.gds,$(GRADE_9600_PAIR)/eco.v,$(GRADE_9600_PAIR)/eco.def,$(GRADE_9600_PAIR)/eco.spef) \
	    $(call handoff_level,pim_channel,$(GRADE_9600_TOP),$(GRADE_9600_TOP)/final.gds,$(GRADE_9600_TOP)/final.v,$(GRADE_9600_TOP)/final.def,$(GRADE_9600_TOP)/final.spef)
	$(MAKE) --no-print-directory handoff-sdc $(GRADE_9600_HANDOFF_SETTINGS)

handoff-check-2.0: grade-9600-signoff-levels
	$(MAKE) --no-print-directory handoff-set-check $(GRADE_9600_HANDOFF_SETTINGS)

.PHONY: grade-9600-signoff-levels handoff-2.0 handoff-check-2.0

# The grade's RTL against release 1.2's at both levels, register by register. Release 1.2 keeps
# 1.1's partition, so its partition files are those of 1.1's design, taken from 1.2's copy.
GRADE_9600_EQUIV := $(GRADE_9600_BUILD)/equiv_rtl
GRADE_9600_LOST_PAIR_FILES = $(patsubst $(ECO_SRC)/%,$(LOST_SRC)/%,$(call design_files,pim_bank_pair_relu))

equiv-rtl-9600: $(GRADE_9600_SRC)/done $(LOST_SRC)/done | $(MACRO_LIBS_LIST)
	$(call prove_rtl_equal,pim_bank_pair,$(GRADE_9600_LOST_PAIR_FILES),$(call design_files,pim_bank_pair_9600), \
	    $(strip $(SLOW_LIBS) $(macro_libs)),$(GRADE_9600_EQUIV)/pim_bank_pair,$(BLACKBOXES_pim_bank_pair))
	$(call prove_rtl_equal,pim_channel,$(call design_files,pim_channel_ringlost),$(call design_files,pim_channel_9600), \
	    $(strip $(SLOW_LIBS) $(macro_libs)),$(GRADE_9600_EQUIV)/pim_channel,$(BLACKBOXES_pim_channel))
.PHONY: equiv-rtl-9600
