# Proofs that the two surviving mutants of the top change no output, and the
# same jobs on caught mutants, which must come out different
MUTANTS_BUILD ?= $(BUILD)/mutants
MUTANTS_DIR := formal/mutants
# The RTL that the mutants are drawn on: the released tree, or the patched copy of release 1.1,
# 1.2 or 2.0, and the design whose file list and clock periods the ring path's proof takes
MUTANTS_SRC ?= .
MUTANTS_DESIGN ?= pim_channel

.PHONY: prove-mutants prove-mutants-relu prove-mutants-ringlost prove-mutants-9600 prove-drain-count prove-loop-step prove-ring-request prove-ring-held-addr
prove-mutants: prove-drain-count prove-loop-step prove-ring-request prove-ring-held-addr

# Sequencer, compared by the equivalence checker
# $(call prove_sequencer_mutant,NAME,EXPECT)
define prove_sequencer_mutant
	@rm -rf $(MUTANTS_BUILD)/$(1)/mutant && mkdir -p $(MUTANTS_BUILD)/$(1)/mutant/rtl
	cp $(MUTANTS_SRC)/rtl/pim_sequencer.sv $(MUTANTS_BUILD)/$(1)/mutant/rtl/
	patch -s -p1 -d $(MUTANTS_BUILD)/$(1)/mutant < $(MUTANTS_DIR)/$(1).patch
	$(call prove_mutant,pim_sequencer,$(MUTANTS_SRC)/rtl/pim_sequencer.sv,$(MUTANTS_BUILD)/$(1)/mutant/rtl/pim_sequencer.sv,rst_n,$(MUTANTS_BUILD)/$(1)/check,$(2))
endef

prove-drain-count:
	$(call prove_sequencer_mutant,drain_count,equal)

prove-loop-step:
	$(call prove_sequencer_mutant,loop_step,different)

# Ring path of the top, proved in SBY
# Each side is a copy of the design with its own file list; the mutant's has
# the patch applied. EXPECT is the prover's status, PASS or FAIL.
# $(call prove_ring_mutant,NAME,EXPECT)
RING_FILES = models/fakeram7_128x64.sv $(patsubst $(MUTANTS_SRC)/%,%,$(call design_files,$(MUTANTS_DESIGN)))

# Period of a clock port of the design in ps
# $(call ring_period_ps,PORT)
ring_period_ps = $(or $(shell $(PYTHON) -c 'import json, sys; print(*[round(clock["period_ns"] * 1000) for clock in json.load(open(sys.argv[1]))["clocks"] if clock["port"] == sys.argv[2]])' designs/$(MUTANTS_DESIGN).json $(1)),$(error designs/$(MUTANTS_DESIGN).json gives no period for $(1)))

define prove_ring_mutant
	@rm -rf $(MUTANTS_BUILD)/$(1) && mkdir -p $(MUTANTS_BUILD)/$(1)
	for side in golden mutant; do \
	    mkdir -p $(MUTANTS_BUILD)/$(1)/$$side && cp -r $(MUTANTS_SRC)/rtl models $(MUTANTS_BUILD)/$(1)/$$side/ && \
	    { echo clock_gate_model.sv; printf "$$side/%s\n" $(RING_FILES); } > $(MUTANTS_BUILD)/$(1)/$$side/files.f || exit 1; \
	done
	patch -s -p1 -d $(MUTANTS_BUILD)/$(1)/mutant < $(MUTANTS_DIR)/$(1).patch
	cp $(addprefix $(MUTANTS_DIR)/,ring_path.sby ring_path_cut.ys ring_rules.sv clock_gate_model.sv) $(MUTANTS_BUILD)/$(1)/
	printf 'chparam -set CLK_PERIOD_PS %s -set RING_PERIOD_PS %s ring_rules\n' $(call ring_period_ps,clk) $(call ring_period_ps,ring_clk) > $(MUTANTS_BUILD)/$(1)/ring_clocks.ys
	(cd $(MUTANTS_BUILD)/$(1) && sby -f ring_path.sby) > $(MUTANTS_BUILD)/$(1)/sby.log 2>&1; \
	    status=$$(cut -d' ' -f1 $(MUTANTS_BUILD)/$(1)/ring_path/status 2>/dev/null); \
	    grep -h "summary" $(MUTANTS_BUILD)/$(1)/sby.log | sed 's/^SBY *[0-9:]* //'; \
	    test "$$status" = "$(2)" || { echo "$(1): expected $(2), got $${status:-no status}"; exit 1; }
endef

prove-ring-request:
	$(call prove_ring_mutant,ring_request,PASS)

prove-ring-held-addr:
	$(call prove_ring_mutant,ring_held_addr,FAIL)

# The same jobs on release 1.1's patched RTL, whose top mutation run leaves the same two survivors
prove-mutants-relu: eco-src
	$(MAKE) --no-print-directory prove-mutants MUTANTS_SRC=$(ECO_SRC) MUTANTS_BUILD=$(BUILD)/relu/mutants

# The same jobs on release 1.2's patched RTL, whose top mutation run leaves the same two survivors
LOST_MUTANTS_BUILD ?= $(BUILD)/ringlost/mutants

prove-mutants-ringlost: lost-src
	$(MAKE) --no-print-directory prove-mutants MUTANTS_SRC=$(LOST_SRC) MUTANTS_BUILD=$(LOST_MUTANTS_BUILD)

# The same jobs on release 2.0's patched RTL, with clk at 0.833 ns against the 10 ns ring_clk.
# Its copy differs from 1.2's only in pim_lane.sv, which the ring path does not reach.
prove-mutants-9600:
	$(MAKE) --no-print-directory $(GRADE_9600_SRC)/done
	$(MAKE) --no-print-directory prove-mutants MUTANTS_SRC=$(GRADE_9600_SRC) MUTANTS_DESIGN=pim_channel_9600 \
	    MUTANTS_BUILD=$(GRADE_9600_BUILD)/mutants
