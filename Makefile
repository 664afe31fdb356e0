# Katun-SCH build and test entry points

SHELL := /bin/bash
export TMPDIR := /tmp

PYTHON ?= /usr/bin/python3

.PHONY: all ci ci-model ci-unit ci-bench ci-match-bench ci-card ci-flow ci-early ci-floorplan model-test clean

all: ci

include tests/unit/match.mk
include tests/unit/bank.mk
include tests/unit/core.mk
include tests/unit/link.mk
include tests/unit/voter.mk
include tests/formal/formal.mk
include tb/bench.mk
include tests/card/card.mk
include tests/xprop/xprop.mk
include scripts/figures.mk
include tests/scan/scan.mk
include flow/flow.mk
include scripts/physical.mk
include scripts/timing.mk
include scripts/handoff.mk

# Continuous integration: every step runs, then the tally decides
CI_STEPS := ci-model ci-unit ci-bench ci-match-bench ci-card ci-xprop ci-flow ci-scan ci-early ci-floorplan

# Every step runs with its log in a folder, then the tally decides
define run_steps
	@mkdir -p $(2); passed=0; failed=0; \
	for step in $(1); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(2)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); result=PASS; \
	  else \
	    failed=$$((failed + 1)); result=FAIL; tail -30 $(2)/$$step.log; \
	  fi; \
	  echo "$$result $$step ($$(( $$(date +%s) - start )) s)"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

ci:
	$(call run_steps,$(CI_STEPS),build/ci)

ci-model: model-test bench-vectors-check

model-test:
	$(PYTHON) -m pytest -q model

ci-unit: unit-bank unit-link unit-voter unit-match

# The steps run one after another, so each sign-off run takes every thread
ci-bench:
	signoff run signoff/chip.toml --only lock,design,bench,coverage,mutants -j $(FLOW_THREADS) --out build/signoff/ci-chip-bench

ci-match-bench:
	signoff run signoff/match.toml --only lock,design,bench,coverage,mutants -j $(FLOW_THREADS) --out build/signoff/ci-match-bench

ci-card: figures figures-bad card-open card-open-bad

ci-xprop: xprop

ci-flow: check-global-route-cases ci-match-gpl ci-chip-synth

ci-early:
	signoff run signoff/match.toml --early $(MATCH_RESULTS)/3_3_place_gp.odb -j 4 --out build/signoff/ci-match-early
	signoff run signoff/chip.toml --early $(CHIP_RESULTS)/1_2_yosys.v -j 4 --out build/signoff/ci-chip-early

ci-floorplan:
	$(MAKE) --no-print-directory check-floorplan

# The matcher's chains as stitched at global placement, then the broken copies
ci-scan: ci-match-gpl
	$(MAKE) --no-print-directory scan-match scan-broken SCAN_MATCH_ODB=$(MATCH_RESULTS)/3_3_place_gp.odb

# Sign-off: both levels rebuilt stage by stage (flow/flow.mk), ECOs included,
# the sign-off command on each, then the project's own checks. A build stage
# that fails stops the build, then every step of the tally runs. Each step is
# a stage too, skipped when it finished with the same key, and a sign-off run
# that reached its verdict counts as finished whatever the verdict.
SIGNOFF_CHECKS := handoff scan-final timing-flat timing-clock timing-hold timing-slew timing-cases \
  physical-checks physical-selftest handoff-selftest xprop xprop-final xprop-final-bad figures bench-resets bench-resets-bad
SIGNOFF_STEPS := signoff-match signoff-chip $(addprefix signoff-,$(SIGNOFF_CHECKS))

.PHONY: signoff signoff-build signoff-tally signoff-match signoff-chip signoff-record scan-final

signoff:
	@build=PASS; $(MAKE) --no-print-directory signoff-build || build=FAIL; \
	$(MAKE) --no-print-directory signoff-tally; tally=$$?; \
	echo "$$build signoff-build"; \
	[ $$build = PASS ] && [ $$tally -eq 0 ]

signoff-build: chip-finish

signoff-tally:
	$(call run_steps,$(SIGNOFF_STEPS),build/checks)

# Committed inputs of every sign-off run, beside the stages that it judges
SIGNOFF_INPUTS = signoff/pending 'rtl/*.sv' 'tb/**' 'model/*.py' doc/interface.rst

# The matcher's run reads only the pending rows that can name it, so it keys
# on those rows alone and not on the chip's
MATCH_PENDING = build/stages/match.pending

signoff-match:
	@mkdir -p $(dir $(MATCH_PENDING))
	grep -E '^(match|\*)[-:]' signoff/pending > $(MATCH_PENDING); [ $$? -le 1 ]
	$(STAGE) $@ --after match-abstract --verdict build/signoff/match/report.json \
	  --inputs $(filter-out signoff/pending,$(SIGNOFF_INPUTS)) $(MATCH_PENDING) signoff/match.toml signoff/match.limits.toml designs/match.json 'sdc/match_*.sdc' \
	  -- signoff run signoff/match.toml -j $(FLOW_THREADS) --out build/signoff/match

signoff-chip:
	$(STAGE) $@ --after chip-finish --verdict build/signoff/chip/report.json \
	  --inputs $(SIGNOFF_INPUTS) signoff/chip.toml signoff/chip.limits.toml design.json 'sdc/chip_*.sdc' \
	  -- signoff run signoff/chip.toml -j $(FLOW_THREADS) --out build/signoff/chip

# The own checks read the scripts, cases and makefiles below, and the results
# of the stages named for each. A check is stamped only when it passes.
CHECK_INPUTS = Makefile flow/flow.mk 'flow/*/config.mk' 'scripts/*' 'tests/**' 'tb/**' 'rtl/*.sv' 'sdc/*.sdc' \
  'signoff/*' 'model/*.py' design.json
check_after_handoff = signoff-match signoff-chip
check_after_scan-final = chip-finish
check_after_timing-flat = signoff-match signoff-chip
check_after_timing-clock = signoff-match signoff-chip
check_after_timing-hold = chip-finish
check_after_xprop-final = chip-finish
check_after_xprop-final-bad = chip-finish
check_after_timing-slew = signoff-match signoff-chip
check_after_physical-checks = signoff-match signoff-chip
check_after_physical-selftest = signoff-chip

# The check's make goes through a variable, so that make -n prints it
CHECK_MAKE = $(MAKE) --no-print-directory

signoff-%:
	$(STAGE) $* --after $(check_after_$*) --inputs $(CHECK_INPUTS) -- $(CHECK_MAKE) $*

scan-final:
	$(MAKE) --no-print-directory scan-chip scan-held SCAN_BUILD=build/scan-final \
	  SCAN_MATCH_ODB=$(MATCH_RESULTS)/6_final.odb SCAN_CHIP_ODB=$(CHIP_RESULTS)/6_final.odb

# Short form of the record's latest invocation in runs/, on request
signoff-record:
	$(PYTHON) scripts/stage.py summary --record build/signoff_record.tsv --out runs/signoff_record.txt

clean:
	rm -rf build/*
