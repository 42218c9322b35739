# Views of the routed levels in the place-and-route tool

# One corner a session: with several loaded, every view would take the slow clock-to-output.
# $(call top_view,CORNER,LOG): the top's abstract
define top_view
	@mkdir -p $(dir $(2))
	BUILD_DIR=$(abspath $(TOP_BUILD)) KIT_DIR=$(abspath $(BUILD)/kit) \
	    PARTITION_LEF=$(abspath $(PARTITION_LEF)) PARTITION_LIB=$(abspath $(PARTITION_LIB)) \
	    VIEW_CORNER=$(1) $(PNR) -exit flow/pim_channel/views.tcl > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# Timing view of a level from its final netlists and the sign-off extraction, one corner a session
# $(call signoff_view,TOP,NETLISTS,SPEF,COPY_MODULE,COPY_SPEF,SDC,CORNER,OUT,LOG)
define signoff_view
	@mkdir -p $(dir $(8)) $(dir $(9))
	KIT_DIR=$(abspath $(BUILD)/kit) THREADS=$(THREADS) VIEW_TOP=$(1) VIEW_NETLISTS="$(strip $(2))" VIEW_SPEF=$(3) \
	    VIEW_COPY_MODULE=$(4) VIEW_COPY_SPEF=$(5) VIEW_SDC=$(6) VIEW_CORNER=$(7) VIEW_OUT=$(8) \
	    $(PNR) -exit flow/lib/signoff_view.tcl > $(9) 2>&1 || { tail -30 $(9); exit 1; }
	@grep -h "^view:" $(9)
endef

# Sessions of the view check, each running one Tcl script in the place-and-route tool
VIEW_ACCURACY_TIMER := $(PNR) -exit

# One boundary path of a level, field by field, in each context: flat, the level's view, and at
# the top the partitions as views. Reads a hand-off set; writes VIEW_TRACE_DIR/LEVEL.PORT.*.txt.
# make view-trace TRACE_LEVEL=pim_channel TRACE_PORT='bank_rd_data[2013]' TRACE_CHECK=hold TRACE_CORNER=FF
VIEW_TRACE_DIR ?= $(BUILD)/view_trace
TRACE_MODE ?= func
TRACE_GUARD ?=
view-trace: $(MACRO_LIBS_LIST) $(BUILD)/kit/liberty/done
	@mkdir -p $(VIEW_TRACE_DIR)
	$(PYTHON) -c 'import sys; sys.path.insert(0, "checks"); import view_accuracy as v; \
	    v.write_wrapper(v.netlist_ports(sys.argv[1], sys.argv[2]), sys.argv[2], sys.argv[3])' \
	    $(HANDOFF_DIR)/$(TRACE_LEVEL)/$(TRACE_LEVEL).v $(TRACE_LEVEL) $(VIEW_TRACE_DIR)/$(TRACE_LEVEL)_in_view.v
	@for context in flat view $(if $(filter pim_channel,$(TRACE_LEVEL)),nested); do \
	    out=$(VIEW_TRACE_DIR)/$(TRACE_LEVEL).$$(echo '$(TRACE_PORT)' | tr -d '[]').$(TRACE_CHECK).$(TRACE_CORNER).$$context.txt; \
	    KIT_DIR=$(BUILD)/kit TRACE_HANDOFF=$(HANDOFF_DIR) TRACE_LEVEL=$(TRACE_LEVEL) \
	        TRACE_PARTITION=$(if $(filter pim_channel,$(TRACE_LEVEL)),pim_bank_pair) TRACE_CONTEXT=$$context \
	        TRACE_MODE=$(TRACE_MODE) TRACE_CORNER=$(TRACE_CORNER) TRACE_PORT='$(TRACE_PORT)' TRACE_CHECK=$(TRACE_CHECK) \
	        TRACE_WRAPPER=$(VIEW_TRACE_DIR)/$(TRACE_LEVEL)_in_view.v TRACE_GUARD=$(TRACE_GUARD) THREADS=$(THREADS) \
	        $(PNR) -exit tools/view_trace.tcl > $$out 2>&1 || { tail -5 $$out; exit 1; }; \
	    grep -h "^trace" $$out; \
	done
.PHONY: view-trace
