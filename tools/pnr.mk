# Layout stages in the place-and-route tool

PNR_VERSION := $(shell $(PNR) --version 2>/dev/null | head -1)

# $(call layout_stage,BLOCK,STAGE[,ENVIRONMENT,LOG_SUFFIX]): runs flow/BLOCK/STAGE.tcl from the
# repository root, with the given variable settings
define layout_stage
	@mkdir -p $(BUILD)/$(1)/logs
	BUILD_DIR=$(BUILD)/$(1) KIT_DIR=$(BUILD)/kit THREADS=$(THREADS) $(3) $(PNR) -exit flow/$(1)/$(2).tcl > $(BUILD)/$(1)/logs/$(2)$(4).log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/logs/$(2)$(4).log; exit 1; }
	@grep -h "^Outline\|^Clock tree\|^Antenna\|^Router\|^Scan\|^Lanes\|^Operand\|^Other cells\|^Utilization\|^tns\|^wns\|^worst slack" \
	    $(BUILD)/$(1)/logs/$(2)$(4).log || true
endef
