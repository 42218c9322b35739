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
