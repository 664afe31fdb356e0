# Sequential equivalence of the voter with an earlier commit of its RTL, but
# for busy, which now leaves out the ports' op_valid
# Included from the top Makefile. VOTER_EQUIV_REF names the commit to compare
# with. VOTER_EQUIV_TASK picks the proof by induction in Yosys's own SAT
# solver (sat), on z3 (prove) or on Yices (prove_yices), by abc pdr (pdr), or
# a bounded search (bmc).

FORMAL_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
FORMAL_BUILD ?= build/formal
VOTER_EQUIV_REF ?= 6de34b5
VOTER_EQUIV_TASK ?= sat

.PHONY: voter-equiv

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

# A module with its bank copies of a register against its version before
# them, every output and register in every cycle: the slot controller's
# copies of counting and the BIST controller's copies of the expected value.
# EQUIV_MUTATE, a sed expression applied to the new RTL, shows a proof
# failing on a broken copy.
EQUIV_REF ?= 9547605
EQUIV_MUTATE ?=

.PHONY: slot-ctrl-equiv mbist-equiv

slot-ctrl-equiv:
	$(call copy_equiv,slot_ctrl)

mbist-equiv:
	$(call copy_equiv,mbist)

define copy_equiv
@mkdir -p $(FORMAL_BUILD)
set -o pipefail; git show $(EQUIV_REF):rtl/$(1).sv \
  | sed -E 's/\<$(1)\>/$(1)_ref/g' > $(FORMAL_BUILD)/$(1)_ref.sv
sed -e '$(EQUIV_MUTATE)' rtl/$(1).sv > $(FORMAL_BUILD)/$(1).sv
yosys -l $(FORMAL_BUILD)/$(1)_equiv.log -p "read_slang $(FORMAL_BUILD)/$(1)_ref.sv $(FORMAL_BUILD)/$(1).sv rtl/bank_copies.sv \
  $(FORMAL_DIR)$(1)_equiv.sv --top $(1)_equiv; prep -top $(1)_equiv; flatten; async2sync; chformal -assume -early; \
  formalff -setundef -clk2ff -ff2anyinit -hierarchy; setundef -undriven -anyseq; opt -fast; \
  sat -tempinduct -prove-asserts -set-assumes -maxsteps 2 -timeout 600 $(1)_equiv" > /dev/null; \
  status=$$?; grep -E '^(Base case|Induction step)' $(FORMAL_BUILD)/$(1)_equiv.log; \
  grep -q '^Induction step proven: SUCCESS' $(FORMAL_BUILD)/$(1)_equiv.log && [ $$status -eq 0 ]
endef
