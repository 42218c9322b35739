# Flat timing across the hierarchy in the place-and-route tool

# One session for each mode and corner, each to FOLDER/MODE_ROLE.rpt and .log. Every session
# runs even when an earlier one fails, so that all results are seen. A % in a SPEF path stands
# for the corner (SS or FF). SUMMARY, a command, then reads the reports.
# $(call flat_timing,MODES,CORNERS,NETLISTS,TOP_SPEF,PARTITION_SPEF,KIT,FOLDER,SUMMARY) with
# MODES as pairs of mode name and SDC
define flat_timing
	@mkdir -p $(7) && rm -f $(7)/*.rpt $(7)/*.log
	@set -- $(strip $(1)); failed=0; \
	while [ $$# -ge 2 ]; do \
	    mode=$$1; sdc=$$2; shift 2; \
	    for corner in $(2); do \
	        case $$corner in SS) role=slow;; TT) role=typical;; FF) role=fast;; *) role=$$corner;; esac; \
	        report=$(7)/$${mode}_$${role}.rpt; \
	        KIT_DIR=$(6) FLAT_TOP=$(FLAT_TOP) FLAT_PARTITION=$(FLAT_PARTITION) FLAT_NETLISTS="$(strip $(3))" \
	            FLAT_TOP_SPEF=$$(echo "$(4)" | sed "s/%/$$corner/g") \
	            FLAT_PARTITION_SPEF=$$(echo "$(5)" | sed "s/%/$$corner/g") \
	            FLAT_MODE=$$mode FLAT_SDC=$$sdc FLAT_CORNER=$$corner FLAT_REPORT=$$report THREADS=$(THREADS) \
	            $(PNR) -exit flow/lib/flat_timing.tcl > $(7)/$${mode}_$${role}.log 2>&1 || failed=1; \
	        grep -h "^FAIL \|^flat " $(7)/$${mode}_$${role}.log || { tail -5 $(7)/$${mode}_$${role}.log; failed=1; }; \
	    done; \
	done; \
	$(8) || failed=1; \
	exit $$failed
endef

# Trace of one path of the partition, in flat timing (every copy) and in the partition alone
# $(call flat_trace,CONTEXT,CORNER,SIDE,FROM,TO,NETLISTS,TOP_SPEF,PARTITION_SPEF,SDC,REPORT)
define flat_trace
	@mkdir -p $(dir $(10))
	KIT_DIR=$(FLAT_KIT) FLAT_TOP=$(FLAT_TOP) FLAT_PARTITION=$(FLAT_PARTITION) TRACE_CONTEXT=$(1) TRACE_CORNER=$(2) \
	    TRACE_SIDE=$(3) TRACE_FROM='$(4)' TRACE_TO='$(5)' TRACE_NETLISTS="$(strip $(6))" TRACE_TOP_SPEF="$(strip $(7))" \
	    TRACE_PARTITION_SPEF=$(strip $(8)) TRACE_SDC=$(strip $(9)) TRACE_REPORT=$(strip $(10)) THREADS=$(THREADS) \
	    $(PNR) -exit tools/flat_trace.tcl > $(basename $(10)).log 2>&1 || { tail -20 $(basename $(10)).log; exit 1; }
	@head -3 $(10)
endef
