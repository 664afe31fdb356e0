# Sequential equivalence of the voter with an earlier commit of its RTL
# Included from the top Makefile. VOTER_EQUIV_REF names the commit to compare
# with. VOTER_EQUIV_TASK picks the proof by induction on z3 (prove) or on
# Yices (prove_yices), by abc pdr (pdr), or a bounded search (bmc).

FORMAL_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
FORMAL_BUILD ?= build/formal
VOTER_EQUIV_REF ?= 6de34b5
VOTER_EQUIV_TASK ?= prove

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
	cd $(FORMAL_BUILD) && sed -i 's|\.\./\.\./rtl/|$(CURDIR)/rtl/|' voter_equiv.sby && \
	  sby -f voter_equiv.sby $(VOTER_EQUIV_TASK) > voter_equiv_$(VOTER_EQUIV_TASK).log 2>&1; \
	  status=$$?; tail -5 voter_equiv_$(VOTER_EQUIV_TASK).log; \
	  grep -q 'DONE (PASS' voter_equiv_$(VOTER_EQUIV_TASK).log && [ $$status -eq 0 ]
