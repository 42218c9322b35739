# Layout stages of the bank-pair partition

PAIR := pim_bank_pair
PAIR_BUILD := $(GRADE_BUILD)/$(PAIR)
PAIR_SDC := constraints/$(PAIR)$(GRADE_SUFFIX).func.sdc
PAIR_CONFIG := signoff/$(PAIR)$(GRADE_SUFFIX).toml
PAIR_FLOW := flow/$(PAIR)
PAIR_COMMON := $(foreach library,kit rc report scan spares,flow/lib/$(library).tcl) $(PAIR_FLOW)/setup.tcl $(MACRO_LEFS_LIST) $(MACRO_LIBS_LIST)

# Stage stamps follow the content of each stage's scripts and settings
$(PAIR_BUILD)/floorplan.sum: FORCE
	$(call content_stamp,$(PAIR_COMMON) $(PAIR_FLOW)/floorplan.tcl $(PAIR_FLOW)/pins.tcl $(PAIR_SDC),"$(PNR_VERSION)")

$(PAIR_BUILD)/pdn.sum: FORCE
	$(call content_stamp,$(PAIR_COMMON) $(PAIR_FLOW)/pdn.tcl,"$(PNR_VERSION)")

$(PAIR_BUILD)/place.sum: FORCE
	$(call content_stamp,$(PAIR_COMMON) $(PAIR_FLOW)/place.tcl $(PAIR_SDC),"$(PNR_VERSION)")

$(PAIR_BUILD)/clock.sum: FORCE
	$(call content_stamp,$(PAIR_COMMON) $(PAIR_FLOW)/clock.tcl $(PAIR_SDC),"$(PNR_VERSION)")

$(PAIR_BUILD)/route.sum: FORCE
	$(call content_stamp,$(PAIR_COMMON) $(PAIR_FLOW)/route.tcl $(PAIR_SDC),"$(PNR_VERSION)")

$(PAIR_BUILD)/eco.sum: FORCE
	$(call content_stamp,$(PAIR_COMMON) $(PAIR_FLOW)/eco.tcl $(PAIR_SDC),"$(PNR_VERSION)")

$(PAIR_BUILD)/views.sum: FORCE
	$(call content_stamp,$(PAIR_COMMON) $(PAIR_FLOW)/views.tcl $(PAIR_SDC),"$(PNR_VERSION)")

$(PAIR_BUILD)/floorplan.odb: $(PAIR_BUILD)/floorplan.sum $(PAIR_BUILD)/synth.v
	$(call layout_stage,$(PAIR),floorplan)

$(PAIR_BUILD)/pdn.odb: $(PAIR_BUILD)/pdn.sum $(PAIR_BUILD)/floorplan.odb
	$(call layout_stage,$(PAIR),pdn)

$(PAIR_BUILD)/placed.odb $(PAIR_BUILD)/placed.def $(PAIR_BUILD)/placed.v &: $(PAIR_BUILD)/place.sum $(PAIR_BUILD)/pdn.odb
	$(call layout_stage,$(PAIR),place)

$(PAIR_BUILD)/clock.odb: $(PAIR_BUILD)/clock.sum $(PAIR_BUILD)/placed.odb
	$(call layout_stage,$(PAIR),clock)

$(PAIR_BUILD)/final.odb $(PAIR_BUILD)/final.def $(PAIR_BUILD)/final.v $(PAIR_BUILD)/final.spef &: $(PAIR_BUILD)/route.sum $(PAIR_BUILD)/clock.odb
	$(call layout_stage,$(PAIR),route)

$(PAIR_BUILD)/eco.odb $(PAIR_BUILD)/eco.def $(PAIR_BUILD)/eco.v $(PAIR_BUILD)/eco.spef &: $(PAIR_BUILD)/eco.sum $(PAIR_BUILD)/final.odb
	$(call layout_stage,$(PAIR),eco)

# Views of the routed partition for the top level, one corner a session
$(PAIR_BUILD)/$(PAIR).lef $(foreach role,slow typical fast,$(PAIR_BUILD)/$(PAIR)_$(role).lib) &: $(PAIR_BUILD)/views.sum $(PAIR_BUILD)/eco.odb
	$(call layout_stage,$(PAIR),views,VIEW_CORNER=SS,_slow)
	$(call layout_stage,$(PAIR),views,VIEW_CORNER=TT,_typical)
	$(call layout_stage,$(PAIR),views,VIEW_CORNER=FF,_fast)

# GDS of a routed DEF with the kit's cell layouts, streamed by the open layout viewer. The SRAM
# has no layout in the kit and stays an empty cell, which sign-off takes as a black box.
PAIR_GDS_CELLS := $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PAIR_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(shell cat $(MACRO_LEFS_LIST) 2>/dev/null)
PAIR_EMPTY_CELLS := fakeram7_128x64

$(PAIR_BUILD)/%.gds: $(PAIR_BUILD)/%.def flow/lib/gds.py $(MACRO_LEFS_LIST)
	$(PYTHON) flow/lib/gds.py --def $< --tech $(KIT_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(PAIR_LEFS)) \
	    $(addprefix --gds ,$(PAIR_GDS_CELLS)) --allow-empty '$(PAIR_EMPTY_CELLS)' --out $@

# Picture of the placed partition, drawn by the open layout viewer
$(PAIR_BUILD)/placed.png: $(PAIR_BUILD)/placed.def flow/lib/picture.tcl
	QT_QPA_PLATFORM=offscreen KIT_DIR=$(BUILD)/kit DEF=$< PNG=$@ \
	    openroad -exit flow/lib/picture.tcl > $(PAIR_BUILD)/logs/picture.log 2>&1 \
	    || { tail -20 $(PAIR_BUILD)/logs/picture.log; exit 1; }

# Constraints and taps of the placed partition
early-place-$(PAIR): $(PAIR_BUILD)/placed.def
	signoff run $(PAIR_CONFIG) --early $< --out $(PAIR_BUILD)/signoff_early -j $(THREADS)

# Sign-off of the partition
signoff-$(PAIR): final-$(PAIR)
	signoff run $(PAIR_CONFIG) -j $(THREADS)

floorplan-$(PAIR): $(PAIR_BUILD)/pdn.odb
place-$(PAIR): $(PAIR_BUILD)/placed.odb $(PAIR_BUILD)/placed.png
cts-$(PAIR): $(PAIR_BUILD)/clock.odb
route-$(PAIR): $(PAIR_BUILD)/final.odb $(PAIR_BUILD)/final.gds
eco-$(PAIR): $(PAIR_BUILD)/eco.odb
views-$(PAIR): $(PAIR_BUILD)/$(PAIR).lef
final-$(PAIR): $(PAIR_BUILD)/eco.gds views-$(PAIR)

floorplan: floorplan-$(PAIR)
place: place-$(PAIR)
cts: cts-$(PAIR)
route: route-$(PAIR)
final: final-$(PAIR)

.PHONY: floorplan-$(PAIR) place-$(PAIR) cts-$(PAIR) route-$(PAIR) eco-$(PAIR) views-$(PAIR) final-$(PAIR)
.PHONY: early-place-$(PAIR) signoff-$(PAIR)
