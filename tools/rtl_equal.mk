# Equivalence of two RTL sources whose registers are the same
# Both sides are written by the reference writer. The checker takes word cells
# on its golden side only, so each side is also mapped to Yosys's gate cells for
# the candidate side, with its x constants tied low because the checker refuses
# an x on a gate pin. Each side is then the golden once under golden_x: free, so
# that no x of either side can stand in for a value. The claim is mode strict,
# register by register, and only exit 0 of both proofs passes.
# $(call prove_rtl_equal,TOP,OLD_FILES,NEW_FILES,LIBS,WORKDIR,BLACKBOXES)
RTL_EQUAL_BUDGET := 600

define prove_rtl_equal
	@rm -rf $(5) && mkdir -p $(5)/in
	$(call rtl_equal_side,$(1),$(2),$(4),$(5),$(6),old)
	$(call rtl_equal_side,$(1),$(3),$(4),$(5),$(6),new)
	$(call rtl_equal_job,$(1),old,new,$(4),$(5))
	$(call rtl_equal_job,$(1),new,old,$(4),$(5))
endef

# $(call rtl_equal_side,TOP,FILES,LIBS,WORKDIR,BLACKBOXES,SIDE)
define rtl_equal_side
	$(SYNTH) ref --top $(1) $(foreach lib,$(3),--lib $(lib)) $(foreach box,$(5),--blackbox $(box)) \
	    --ignore-assertions --findings $(4)/in/$(6).found -o $(4)/in/$(6).v $(2) > $(4)/$(6)_ref.log 2>&1 \
	    || { tail -20 $(4)/$(6)_ref.log; exit 1; }
	yosys -q -l $(4)/$(6)_map.log -p 'read_verilog -icells $(4)/in/$(6).v; hierarchy -top $(1); proc; techmap; setundef -zero; opt_clean; write_verilog -noattr -noexpr $(4)/in/$(6)_gates.v' > /dev/null \
	    || { tail -20 $(4)/$(6)_map.log; exit 1; }
endef

# $(call rtl_equal_job,TOP,GOLDEN,CANDIDATE,LIBS,WORKDIR)
define rtl_equal_job
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/$(2).v', 'in/$(2).v.boxes']" \
	    "  - ['in/$(3)_gates.v', 'in/$(3).v.boxes']" \
	    "verilog_design1_top: $(1)" \
	    "verilog_design2_top: $(1)" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(strip $(4)))]" \
	    "mode: strict" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "fine_cells: both" \
	    "clock: [$(subst $(space),$(comma) ,$(strip $(EQUIV_CLOCKS_$(1))))]" \
	    $(if $(word 2,$(EQUIV_CLOCKS_$(1))),"control_rule: off") \
	    "threads: $(THREADS)" \
	    "budget_wall_s: $(RTL_EQUAL_BUDGET)" \
	    "report_json: $(2)_golden.json" \
	    "log_file: $(2)_golden.log" > $(5)/$(2)_golden.yaml
	cd $$(realpath $(5)) && { $(EQUIV) --config $(2)_golden.yaml > $(2)_golden.out 2>&1; status=$$?; \
	    echo "$(1), $(2) as golden: $$(sed -n 's/^.*Verdict/Verdict/p' $(2)_golden.out)"; \
	    test $$status -eq 0 || { tail -12 $(2)_golden.out; exit 1; }; }
endef
