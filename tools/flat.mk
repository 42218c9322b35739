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
