# Layout stages of pim_channel

TOP_BUILD := $(BUILD)/pim_channel
TOP_FLOW := flow/pim_channel
TOP_SETTINGS := $(TOP_FLOW)/setup.tcl flow/lib/kit.tcl flow/lib/rc.tcl flow/lib/report.tcl
TOP_SCAN := $(TOP_FLOW)/scan.tcl flow/lib/scan.tcl
PARTITION_LEF ?= $(BUILD)/pim_bank_pair/pim_bank_pair.lef
PARTITION_LIB ?= $(BUILD)/pim_bank_pair/pim_bank_pair_slow.lib
OPENROAD ?= openroad

# Stage inputs, by content
$(TOP_BUILD)/floorplan.sum: FORCE $(TOP_BUILD)/synth.v $(PARTITION_LEF) $(PARTITION_LIB) $(MACRO_LEFS_LIST)
	$(call content_stamp,$(TOP_FLOW)/floorplan.tcl $(TOP_SCAN) $(TOP_SETTINGS) $(TOP_BUILD)/synth.v \
	    $(PARTITION_LEF) $(PARTITION_LIB) $(MACRO_LEFS_LIST),"$(PNR_VERSION)")

$(TOP_BUILD)/pins.sum: FORCE $(TOP_BUILD)/floorplan.odb
	$(call content_stamp,$(TOP_FLOW)/pins.tcl $(TOP_SETTINGS) $(TOP_BUILD)/floorplan.odb,"$(PNR_VERSION)")

$(TOP_BUILD)/pdn.sum: FORCE $(TOP_BUILD)/pins.odb
	$(call content_stamp,$(TOP_FLOW)/pdn.tcl $(TOP_SETTINGS) $(TOP_BUILD)/pins.odb,"$(PNR_VERSION)")

$(TOP_BUILD)/placed.sum: FORCE $(TOP_BUILD)/pdn.odb
	$(call content_stamp,$(TOP_FLOW)/place.tcl $(TOP_FLOW)/readout_chain.tcl $(TOP_FLOW)/guides.tcl \
	    $(TOP_FLOW)/reports.tcl $(TOP_SCAN) $(TOP_SETTINGS) $(TOP_BUILD)/pdn.odb \
	    constraints/pim_channel.func.sdc,"$(PNR_VERSION)")

$(TOP_BUILD)/clock.sum: FORCE $(TOP_BUILD)/placed.odb
	$(call content_stamp,$(TOP_FLOW)/clock.tcl $(TOP_SETTINGS) $(TOP_BUILD)/placed.odb \
	    constraints/pim_channel.func.sdc,"$(PNR_VERSION)")

$(TOP_BUILD)/routed.sum: FORCE $(TOP_BUILD)/clock.odb
	$(call content_stamp,$(TOP_FLOW)/route.tcl $(TOP_SETTINGS) $(TOP_BUILD)/clock.odb \
	    constraints/pim_channel.func.sdc,"$(PNR_VERSION)")

$(TOP_BUILD)/eco.sum: FORCE $(TOP_BUILD)/routed.odb
	$(call content_stamp,$(TOP_FLOW)/eco.tcl $(TOP_SETTINGS) $(TOP_BUILD)/routed.odb \
	    constraints/pim_channel.func.sdc,"$(PNR_VERSION)")

# Stages
$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.sum
	$(call top_layout_stage,$(TOP_FLOW)/floorplan.tcl,$(TOP_BUILD)/logs/floorplan.log)

$(TOP_BUILD)/pins.odb: $(TOP_BUILD)/pins.sum
	$(call top_layout_stage,$(TOP_FLOW)/pins.tcl,$(TOP_BUILD)/logs/pins.log)

$(TOP_BUILD)/pdn.odb $(TOP_BUILD)/power_sources.toml &: $(TOP_BUILD)/pdn.sum
	$(call top_layout_stage,$(TOP_FLOW)/pdn.tcl,$(TOP_BUILD)/logs/pdn.log)

$(TOP_BUILD)/placed.odb $(TOP_BUILD)/placed.def $(TOP_BUILD)/placed.v &: $(TOP_BUILD)/placed.sum
	$(call top_layout_stage,$(TOP_FLOW)/place.tcl,$(TOP_BUILD)/logs/place.log)

$(TOP_BUILD)/clock.odb: $(TOP_BUILD)/clock.sum
	$(call top_layout_stage,$(TOP_FLOW)/clock.tcl,$(TOP_BUILD)/logs/clock.log)

$(TOP_BUILD)/routed.odb $(TOP_BUILD)/routed.def $(TOP_BUILD)/routed.v &: $(TOP_BUILD)/routed.sum
	$(call top_layout_stage,$(TOP_FLOW)/route.tcl,$(TOP_BUILD)/logs/route.log)

$(TOP_BUILD)/eco.odb $(TOP_BUILD)/eco.def &: $(TOP_BUILD)/eco.sum
	$(call top_layout_stage,$(TOP_FLOW)/eco.tcl,$(TOP_BUILD)/logs/eco.log)

# Picture of the placed top, drawn by the open layout viewer
$(TOP_BUILD)/placed.png: $(TOP_BUILD)/placed.def $(TOP_FLOW)/picture.tcl
	BUILD_DIR=$(abspath $(TOP_BUILD)) KIT_DIR=$(abspath $(BUILD)/kit) PARTITION_LEF=$(abspath $(PARTITION_LEF)) \
	    QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -exit $(TOP_FLOW)/picture.tcl > $(TOP_BUILD)/logs/picture.log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/logs/picture.log; exit 1; }

.PHONY: floorplan-pim_channel place-pim_channel cts-pim_channel route-pim_channel eco-pim_channel
floorplan-pim_channel: $(TOP_BUILD)/pdn.odb
place-pim_channel: $(TOP_BUILD)/placed.odb $(TOP_BUILD)/placed.png
cts-pim_channel: $(TOP_BUILD)/clock.odb
route-pim_channel: $(TOP_BUILD)/routed.odb
eco-pim_channel: $(TOP_BUILD)/eco.odb

floorplan: floorplan-pim_channel
place: place-pim_channel
cts: cts-pim_channel
route: route-pim_channel
