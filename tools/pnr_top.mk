# Layout recipes of the top level

PNR_VERSION ?= $(shell $(PNR) --version 2>/dev/null | head -1)
PNR_TOP_SETTINGS := tools/pnr_top_settings.tcl

# One stage script of the top, with the partition's views that it places
# $(call top_layout_stage,SCRIPT,LOG)
define top_layout_stage
	@mkdir -p $(dir $(2))
	BUILD_DIR=$(abspath $(TOP_BUILD)) KIT_DIR=$(abspath $(BUILD)/kit) \
	    PARTITION_LEF=$(abspath $(PARTITION_LEF)) PARTITION_LIB=$(abspath $(PARTITION_LIB)) \
	    PNR_SETTINGS=$(abspath $(PNR_TOP_SETTINGS)) THREADS=$(THREADS) $(if $(GRADE),GRADE=$(GRADE)) \
	    $(PNR) -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
	@grep -h "^floorplan:\|^pdn:\|^place:\|^clock:\|^eco:\|^tns\|^wns" $(2) || true
endef
