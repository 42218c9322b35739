# Views of the routed top in the place-and-route tool

# One corner a session: with several loaded, every view would take the slow clock-to-output.
# $(call top_view,CORNER,LOG)
define top_view
	@mkdir -p $(dir $(2))
	BUILD_DIR=$(abspath $(TOP_BUILD)) KIT_DIR=$(abspath $(BUILD)/kit) \
	    PARTITION_LEF=$(abspath $(PARTITION_LEF)) PARTITION_LIB=$(abspath $(PARTITION_LIB)) \
	    VIEW_CORNER=$(1) $(PNR) -exit flow/pim_channel/views.tcl > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef
