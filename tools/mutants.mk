# Sequential equivalence of a mutant with the RTL from reset
# Both sides are written by the reference writer, and the mutant is mapped
# to Yosys's gate cells, which the checker takes as a candidate. The
# candidate's x constants are tied low, because the checker refuses an x on
# a gate pin. The reset is held for one clk tick and is free afterwards.
# EXPECT is equal (exit 0) or different (exit 1), and any other outcome fails.
# $(call prove_mutant,TOP,GOLDEN_FILES,MUTANT_FILES,RESET,WORKDIR,EXPECT)
define prove_mutant
	@rm -rf $(5) && mkdir -p $(5)/in
	$(SYNTH) ref --top $(1) --ignore-assertions -o $(5)/in/golden.v $(2) > $(5)/golden_ref.log 2>&1 \
	    || { tail -20 $(5)/golden_ref.log; exit 1; }
	$(SYNTH) ref --top $(1) --ignore-assertions -o $(5)/mutant_ref.v $(3) > $(5)/mutant_ref.log 2>&1 \
	    || { tail -20 $(5)/mutant_ref.log; exit 1; }
	yosys -q -l $(5)/mutant_map.log -p 'read_verilog -icells $(5)/mutant_ref.v; hierarchy -top $(1); proc; techmap; opt_clean; setundef -zero; opt_clean -purge; write_verilog -noattr -noexpr $(5)/in/mutant.v' > /dev/null
	printf '%s\n' \
	    "input_paths: [in/golden.v, in/mutant.v]" \
	    "verilog_design1_top: $(1)" \
	    "verilog_design2_top: $(1)" \
	    "coarse_cells: true" \
	    "fine_cells: both" \
	    "mode: reset" \
	    "clock: [clk]" \
	    "reset: {$(4): 0}" \
	    "reset_cycles: 1" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: 600" \
	    "report_json: report.json" \
	    "log_file: equiv.log" > $(5)/job.yaml
	cd $$(realpath $(5)) && { $(EQUIV) --config job.yaml > run.log 2>&1; echo $$? > exit_code; }
	@grep -h "Verdict" $(5)/run.log | sed 's/^.*Verdict/Verdict/'
	@case "$(6):$$(cat $(5)/exit_code)" in equal:0|different:1) ;; *) echo "expected $(6), exit $$(cat $(5)/exit_code)"; exit 1;; esac
endef
