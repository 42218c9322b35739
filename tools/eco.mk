# ECO stages in the place-and-route tool

# $(call eco_stage,SCRIPT,BUILD_DIR,LOG,ENVIRONMENT)
define eco_stage
	@mkdir -p $(2)/logs $(2)/reports
	BUILD_DIR=$(abspath $(2)) KIT_DIR=$(abspath $(BUILD)/kit) THREADS=$(THREADS) ECO_SETTINGS=$(abspath tools/eco_settings.tcl) $(4) \
	    $(PNR) -exit $(1) > $(3) 2>&1 || { tail -30 $(3); exit 1; }
	@grep -h "^ECO\|^Spare\|^Router\|^Antenna\|^worst slack" $(3) || true
endef

# $(call eco_views,BUILD_DIR,LOG_PREFIX): a partition's abstract and timing views, one corner a session
define eco_views
	BUILD_DIR=$(1) KIT_DIR=$(BUILD)/kit THREADS=$(THREADS) VIEW_CORNER=SS $(PNR) -exit flow/pim_bank_pair/views.tcl \
	    > $(2)_slow.log 2>&1 || { tail -30 $(2)_slow.log; exit 1; }
	BUILD_DIR=$(1) KIT_DIR=$(BUILD)/kit THREADS=$(THREADS) VIEW_CORNER=TT $(PNR) -exit flow/pim_bank_pair/views.tcl \
	    > $(2)_typical.log 2>&1 || { tail -30 $(2)_typical.log; exit 1; }
	BUILD_DIR=$(1) KIT_DIR=$(BUILD)/kit THREADS=$(THREADS) VIEW_CORNER=FF $(PNR) -exit flow/pim_bank_pair/views.tcl \
	    > $(2)_fast.log 2>&1 || { tail -30 $(2)_fast.log; exit 1; }
endef
