# Sequential equivalence of the voter with an earlier commit of its RTL
# Included from the top Makefile. VOTER_EQUIV_REF names the commit to compare
# with. VOTER_EQUIV_TASK picks the proof by induction in Yosys's own SAT
# solver (sat), on z3 (prove) or on Yices (prove_yices), by abc pdr (pdr), or
# a bounded search (bmc).

FORMAL_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
FORMAL_BUILD ?= build/formal
VOTER_EQUIV_REF ?= 6de34b5
VOTER_EQUIV_TASK ?= sat

.PHONY: voter-equiv slot-ctrl-equiv

# The earlier RTL is taken from git with its modules renamed, so that both
# versions can sit in one design.
voter-equiv:
	@mkdir -p $(FORMAL_BUILD)
	set -o pipefail; for name in voter voter_op_port voter_popcount; do \
	  git show $(VOTER_EQUIV_REF):rtl/$$name.sv \
	    | sed -E 's/\<(voter|voter_op_port|voter_popcount)\>/\1_ref/g' > $(FORMAL_BUILD)/$${name}_ref.sv || exit 1; \
	done
	cp $(FORMAL_DIR)voter_equiv.sby $(FORMAL_DIR)voter_equiv.sv $(FORMAL_BUILD)/
ifeq ($(VOTER_EQUIV_TASK),sat)
	yosys -l $(FORMAL_BUILD)/voter_equiv_sat.log -p "$(VOTER_EQUIV_SAT)" > /dev/null; \
	  status=$$?; grep -E '^(Base case|Induction step)' $(FORMAL_BUILD)/voter_equiv_sat.log; \
	  grep -q '^Induction step proven: SUCCESS' $(FORMAL_BUILD)/voter_equiv_sat.log && [ $$status -eq 0 ]
else
	cd $(FORMAL_BUILD) && sed -i 's|\.\./\.\./rtl/|$(CURDIR)/rtl/|' voter_equiv.sby && \
	  sby -f voter_equiv.sby $(VOTER_EQUIV_TASK) > voter_equiv_$(VOTER_EQUIV_TASK).log 2>&1; \
	  status=$$?; tail -5 voter_equiv_$(VOTER_EQUIV_TASK).log; \
	  grep -q 'DONE (PASS' voter_equiv_$(VOTER_EQUIV_TASK).log && [ $$status -eq 0 ]
endif

# The model is prepared as SymbiYosys prepares it, and the asserts are proved
# by temporal induction with the first cycle's assumption.
VOTER_EQUIV_SAT = read_slang $(foreach name,voter voter_op_port voter_popcount,$(FORMAL_BUILD)/$(name)_ref.sv rtl/$(name).sv) \
	$(FORMAL_BUILD)/voter_equiv.sv --top voter_equiv; \
	prep -top voter_equiv; flatten; async2sync; chformal -assume -early; \
	formalff -setundef -clk2ff -ff2anyinit -hierarchy; setundef -undriven -anyseq; opt -fast; \
	sat -tempinduct -prove-asserts -set-assumes -maxsteps 2 -timeout 3000 voter_equiv

# The slot controller with its bank copies of counting against the
# controller before them, every output and register in every cycle.
# SLOT_CTRL_EQUIV_MUTATE, a sed expression applied to the new RTL, shows the
# proof failing on a broken copy.
SLOT_CTRL_EQUIV_REF ?= 9547605
SLOT_CTRL_EQUIV_MUTATE ?=

slot-ctrl-equiv:
	@mkdir -p $(FORMAL_BUILD)
	set -o pipefail; git show $(SLOT_CTRL_EQUIV_REF):rtl/slot_ctrl.sv \
	  | sed -E 's/\<slot_ctrl\>/slot_ctrl_ref/g' > $(FORMAL_BUILD)/slot_ctrl_ref.sv
	sed -e '$(SLOT_CTRL_EQUIV_MUTATE)' rtl/slot_ctrl.sv > $(FORMAL_BUILD)/slot_ctrl.sv
	yosys -l $(FORMAL_BUILD)/slot_ctrl_equiv.log -p "$(SLOT_CTRL_EQUIV_SAT)" > /dev/null; \
	  status=$$?; grep -E '^(Base case|Induction step)' $(FORMAL_BUILD)/slot_ctrl_equiv.log; \
	  grep -q '^Induction step proven: SUCCESS' $(FORMAL_BUILD)/slot_ctrl_equiv.log && [ $$status -eq 0 ]

SLOT_CTRL_EQUIV_SAT = read_slang $(FORMAL_BUILD)/slot_ctrl_ref.sv $(FORMAL_BUILD)/slot_ctrl.sv \
	$(FORMAL_DIR)slot_ctrl_equiv.sv --top slot_ctrl_equiv; \
	prep -top slot_ctrl_equiv; flatten; async2sync; chformal -assume -early; \
	formalff -setundef -clk2ff -ff2anyinit -hierarchy; setundef -undriven -anyseq; opt -fast; \
	sat -tempinduct -prove-asserts -set-assumes -maxsteps 2 -timeout 600 slot_ctrl_equiv
