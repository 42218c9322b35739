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
