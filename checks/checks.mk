# Project checks that the sign-off command does not make
# Each target reads what the flow has already built and builds nothing itself.

BUILD ?= build
PYTHON ?= python3
CHECKS_DIR ?= $(BUILD)/checks

PARTITION_BUILD ?= $(BUILD)/pim_bank_pair
TOP_BUILD ?= $(BUILD)/pim_channel
CHECK_PARTITION_DEF ?= $(PARTITION_BUILD)/placed.def
CHECK_PARTITION_SYNTH ?= $(PARTITION_BUILD)/synth.v
CHECK_PARTITION_NETLIST ?= $(PARTITION_BUILD)/placed.v
CHECK_PARTITION_LEF ?= $(PARTITION_BUILD)/pim_bank_pair.lef
CHECK_TOP_DEF ?= $(TOP_BUILD)/placed.def
CHECK_TOP_NETLIST ?= $(TOP_BUILD)/placed.v
CHECK_MACRO_MODELS ?= models/fakeram7_128x64.sv
# Flops that stay off the chains beyond the levels' own list, as MODULE:PATTERN=COUNT
CHECK_SCAN_EXEMPT ?=
# Design files of the four-state simulation, in place of the design description's
CHECK_XPROP_FILES ?=
# clk period of the four-state simulation in ns, empty for the check's own default
CHECK_XPROP_PERIOD ?=

.PHONY: check-floorplan check-floorplan-partition check-floorplan-top
.PHONY: check-xprop check-scan check-scan-partition check-scan-top check-tests

check-floorplan: check-floorplan-partition check-floorplan-top

check-floorplan-partition:
	$(PYTHON) checks/floorplan.py partition --def $(CHECK_PARTITION_DEF) --netlist $(CHECK_PARTITION_SYNTH) \
	    $(addprefix --exempt ,$(CHECK_SCAN_EXEMPT))

check-floorplan-top:
	$(PYTHON) checks/floorplan.py top --def $(CHECK_TOP_DEF) \
	    --partition-def $(CHECK_PARTITION_DEF) --lef $(CHECK_PARTITION_LEF) $(addprefix --exempt ,$(CHECK_SCAN_EXEMPT))

check-xprop:
	$(PYTHON) checks/xprop.py $(addprefix --model ,$(CHECK_MACRO_MODELS)) $(if $(CHECK_XPROP_FILES),--files $(CHECK_XPROP_FILES)) \
	    $(if $(CHECK_XPROP_PERIOD),--period-ns $(CHECK_XPROP_PERIOD)) --work $(CHECKS_DIR)/xprop

check-scan: check-scan-partition check-scan-top

check-scan-partition:
	$(PYTHON) checks/scan_shift.py --top pim_bank_pair --netlist $(CHECK_PARTITION_NETLIST) \
	    $(addprefix --model ,$(CHECK_MACRO_MODELS)) $(addprefix --exempt ,$(CHECK_SCAN_EXEMPT)) \
	    --work $(CHECKS_DIR)/scan_pim_bank_pair

# The top's netlist holds the partitions as instances, so the partition's own
# netlist comes second and gives them their contents.
check-scan-top:
	$(PYTHON) checks/scan_shift.py --top pim_channel --netlist $(CHECK_TOP_NETLIST) \
	    --netlist $(CHECK_PARTITION_NETLIST) --lef $(CHECK_PARTITION_LEF) \
	    $(addprefix --model ,$(CHECK_MACRO_MODELS)) $(addprefix --exempt ,$(CHECK_SCAN_EXEMPT)) \
	    --work $(CHECKS_DIR)/scan_pim_channel

# The checks' own tests, on small inputs that they write themselves
check-tests:
	$(PYTHON) -m pytest -q tests/test_checks.py
