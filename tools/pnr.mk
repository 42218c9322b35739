# Layout stages in the place-and-route tool

PNR_VERSION := $(shell $(PNR) --version 2>/dev/null | head -1)

# $(call layout_stage,BLOCK,STAGE[,ENVIRONMENT,LOG_SUFFIX]): runs flow/BLOCK/STAGE.tcl from the
# repository root, with the given variable settings, in the speed grade's build folder
define layout_stage
	@mkdir -p $(GRADE_BUILD)/$(1)/logs
	BUILD_DIR=$(GRADE_BUILD)/$(1) KIT_DIR=$(BUILD)/kit THREADS=$(THREADS) $(if $(GRADE),GRADE=$(GRADE)) $(3) $(PNR) -exit flow/$(1)/$(2).tcl \
	    > $(GRADE_BUILD)/$(1)/logs/$(2)$(4).log 2>&1 || { tail -30 $(GRADE_BUILD)/$(1)/logs/$(2)$(4).log; exit 1; }
	@grep -h "^Outline\|^Clock tree\|^Antenna\|^Router\|^Scan\|^Lanes\|^Operand\|^Other cells\|^Utilization\|^tns\|^wns\|^worst slack" \
	    $(GRADE_BUILD)/$(1)/logs/$(2)$(4).log || true
endef
