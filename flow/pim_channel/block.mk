# Layout stages of pim_channel

TOP_BUILD := $(GRADE_BUILD)/pim_channel
TOP_SDC := constraints/pim_channel$(GRADE_SUFFIX).func.sdc
TOP_FLOW := flow/pim_channel
TOP_SETTINGS := $(TOP_FLOW)/setup.tcl flow/lib/kit.tcl flow/lib/rc.tcl flow/lib/report.tcl $(PNR_TOP_SETTINGS)
TOP_SCAN := $(TOP_FLOW)/scan.tcl flow/lib/scan.tcl
PARTITION_LEF ?= $(GRADE_BUILD)/pim_bank_pair/pim_bank_pair.lef
# The 1,066 MHz grade's top was built with the partition's layout views, the 9600 grade's with its
# sign-off views and their guard band (setup.tcl), as sign-off times the partitions
PARTITION_VIEWS := $(GRADE_BUILD)/pim_bank_pair$(if $(GRADE),/views)
PARTITION_LIB ?= $(PARTITION_VIEWS)/pim_bank_pair_slow.lib
PARTITION_LIBS := $(foreach role,slow typical fast,$(PARTITION_VIEWS)/pim_bank_pair_$(role).lib)
TOP_SDC_MORE := $(if $(GRADE),constraints/pim_channel$(GRADE_SUFFIX).views.sdc $(PARTITION_VIEWS)/pim_bank_pair_view_guard.sdc)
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
	$(call content_stamp,$(TOP_FLOW)/place.tcl $(TOP_FLOW)/readout_chain.tcl $(TOP_FLOW)/guides.tcl flow/lib/spares.tcl \
	    $(TOP_FLOW)/reports.tcl $(TOP_SCAN) $(TOP_SETTINGS) $(TOP_BUILD)/pdn.odb \
	    $(TOP_SDC) $(TOP_SDC_MORE),"$(PNR_VERSION)")

$(TOP_BUILD)/clock.sum: FORCE $(TOP_BUILD)/placed.odb $(PARTITION_LIBS)
	$(call content_stamp,$(TOP_FLOW)/clock.tcl $(TOP_FLOW)/reports.tcl $(TOP_SETTINGS) $(TOP_BUILD)/placed.odb \
	    $(PARTITION_LIBS) $(TOP_SDC) $(TOP_SDC_MORE),"$(PNR_VERSION)")

$(TOP_BUILD)/routed.sum: FORCE $(TOP_BUILD)/clock.odb
	$(call content_stamp,$(TOP_FLOW)/route.tcl $(TOP_FLOW)/reports.tcl $(TOP_SETTINGS) $(TOP_BUILD)/clock.odb \
	    $(TOP_SDC) $(TOP_SDC_MORE),"$(PNR_VERSION)")

$(TOP_BUILD)/eco.sum: FORCE $(TOP_BUILD)/routed.odb
	$(call content_stamp,$(TOP_FLOW)/eco.tcl $(TOP_FLOW)/reports.tcl $(TOP_SETTINGS) $(TOP_BUILD)/routed.odb \
	    $(TOP_SDC) $(TOP_SDC_MORE),"$(PNR_VERSION)")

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

$(TOP_BUILD)/routed.odb $(TOP_BUILD)/routed.def $(TOP_BUILD)/routed.v $(TOP_BUILD)/routed.spef &: $(TOP_BUILD)/routed.sum
	$(call top_layout_stage,$(TOP_FLOW)/route.tcl,$(TOP_BUILD)/logs/route.log)

$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef &: $(TOP_BUILD)/eco.sum
	$(call top_layout_stage,$(TOP_FLOW)/eco.tcl,$(TOP_BUILD)/logs/eco.log)

# GDS of the final DEF with the kit's cell layouts and the partition's own GDS
# in place of their abstracts, streamed by the open layout viewer
PARTITION_GDS ?= $(GRADE_BUILD)/pim_bank_pair/eco.gds
TOP_GDS_CELLS := $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(PARTITION_GDS)
TOP_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(shell cat $(MACRO_LEFS_LIST) 2>/dev/null) $(PARTITION_LEF)

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.def flow/lib/gds.py $(TOP_FLOW)/merge_cells.py $(PARTITION_GDS) \
    $(PARTITION_LEF) $(MACRO_LEFS_LIST)
	$(PYTHON) flow/lib/gds.py --def $< --tech $(KIT_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(TOP_LEFS)) \
	    $(addprefix --gds ,$(TOP_GDS_CELLS)) --out $(TOP_BUILD)/final_streamed.gds
	$(PYTHON) $(TOP_FLOW)/merge_cells.py $(TOP_BUILD)/final_streamed.gds --out $@

# Pictures of the placed and the final top, drawn by the open layout viewer
$(TOP_BUILD)/%.png: $(TOP_BUILD)/%.def $(TOP_FLOW)/picture.tcl
	BUILD_DIR=$(abspath $(TOP_BUILD)) KIT_DIR=$(abspath $(BUILD)/kit) PARTITION_LEF=$(abspath $(PARTITION_LEF)) \
	    PICTURE_STAGE=$* QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -exit $(TOP_FLOW)/picture.tcl > $(TOP_BUILD)/logs/picture_$*.log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/logs/picture_$*.log; exit 1; }

# The README's picture of the final top, made from the same script
readme-picture: $(TOP_BUILD)/final.def $(TOP_FLOW)/picture.tcl
	BUILD_DIR=$(abspath $(TOP_BUILD)) KIT_DIR=$(abspath $(BUILD)/kit) PARTITION_LEF=$(abspath $(PARTITION_LEF)) \
	    PICTURE_STAGE=final PICTURE_WIDTH=1400 PICTURE_OUT=$(abspath doc/images/pim_channel$(GRADE_SUFFIX)_layout.png) QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -exit $(TOP_FLOW)/picture.tcl > $(TOP_BUILD)/logs/picture_readme.log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/logs/picture_readme.log; exit 1; }

.PHONY: readme-picture

# The sign-off configuration keeps a copy of the bump feed points, which must
# agree with the grid: power_sources.py --write renews it.
power-sources-pim_channel: $(TOP_BUILD)/pdn.odb
	$(PYTHON) $(TOP_FLOW)/power_sources.py --check --grid $(TOP_BUILD)/power_sources.toml --config signoff/pim_channel$(GRADE_SUFFIX).toml

.PHONY: floorplan-pim_channel place-pim_channel cts-pim_channel route-pim_channel eco-pim_channel
.PHONY: power-sources-pim_channel final-pim_channel
floorplan-pim_channel: $(TOP_BUILD)/pdn.odb power-sources-pim_channel
place-pim_channel: $(TOP_BUILD)/placed.odb $(TOP_BUILD)/placed.png
cts-pim_channel: $(TOP_BUILD)/clock.odb
route-pim_channel: $(TOP_BUILD)/routed.odb
eco-pim_channel: $(TOP_BUILD)/final.odb
final-pim_channel: $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.png power-sources-pim_channel

floorplan: floorplan-pim_channel
place: place-pim_channel
cts: cts-pim_channel
route: route-pim_channel
final: final-pim_channel
