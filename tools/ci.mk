# Layout-tool recipes of the continuous integration

# Placement gate on a placed database, in every mode
# $(call placement_gate,DATABASE,MODES,KIT,REPORT) with MODES as pairs of mode name and SDC
define placement_gate
	@mkdir -p $(dir $(4))
	GATE_DB=$(1) GATE_MODES="$(strip $(2))" KIT_DIR=$(3) GATE_REPORT=$(4) THREADS=$(THREADS) \
	    $(PNR) -exit flow/lib/gate.tcl > $(basename $(4)).log 2>&1 \
	    || { grep -h "^FAIL" $(basename $(4)).log; tail -3 $(basename $(4)).log; exit 1; }
	@grep -h "^gate:\|constraints checked\|^macros:\|^supplies:" $(basename $(4)).log
endef

# Placed netlist for the equivalence check, less the ports that only the layout drives
# $(call equiv_netlist,DATABASE,REMOVED_PORTS,NETLIST)
define equiv_netlist
	@mkdir -p $(dir $(3))
	EQUIV_DB=$(1) EQUIV_REMOVED_PORTS="$(2)" EQUIV_NETLIST=$(3) \
	    $(PNR) -exit flow/lib/equiv_netlist.tcl > $(basename $(3)).log 2>&1 \
	    || { tail -20 $(basename $(3)).log; exit 1; }
	@grep -h "^Equivalence netlist" $(basename $(3)).log
endef

# Any layout script, for the tests of the project's own checks:
# make layout-script LAYOUT_SCRIPT=FILE LAYOUT_LOG=FILE
layout-script:
	@test -n "$(LAYOUT_SCRIPT)" -a -n "$(LAYOUT_LOG)" || { echo "layout-script: give LAYOUT_SCRIPT and LAYOUT_LOG"; exit 1; }
	THREADS=$(THREADS) $(PNR) -exit $(LAYOUT_SCRIPT) > $(LAYOUT_LOG) 2>&1 \
	    || { tail -20 $(LAYOUT_LOG); exit 1; }

# The gate on any database: make gate GATE_DB=FILE GATE_MODES="MODE SDC ..." GATE_KIT=DIR GATE_REPORT=FILE
GATE_KIT ?= $(BUILD)/kit
gate:
	@test -n "$(GATE_DB)" -a -n "$(GATE_MODES)" -a -n "$(GATE_REPORT)" \
	    || { echo "gate: give GATE_DB, GATE_MODES and GATE_REPORT"; exit 1; }
	$(call placement_gate,$(GATE_DB),$(GATE_MODES),$(GATE_KIT),$(GATE_REPORT))

.PHONY: layout-script gate
