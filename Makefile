# Katun-SCH build and test entry points

SHELL := /bin/bash
export TMPDIR := /tmp

PYTHON ?= /usr/bin/python3

.PHONY: all ci ci-model ci-unit ci-bench ci-card ci-flow ci-early ci-floorplan model-test clean

all: ci

include tests/unit/match.mk
include tests/unit/bank.mk
include tests/unit/core.mk
include tests/unit/link.mk
include tests/unit/voter.mk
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
CI_STEPS := ci-model ci-unit ci-bench ci-card ci-xprop ci-flow ci-scan ci-early ci-floorplan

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

ci-bench:
	signoff run signoff/chip.toml --only lock,design,bench,mutants -j 6 --out build/signoff/ci-chip-bench
	signoff run signoff/match.toml --only lock,design -j 4 --out build/signoff/ci-match-design

ci-card: figures figures-bad

ci-xprop: xprop

ci-flow: ci-match-gpl ci-chip-synth

ci-early:
	signoff run signoff/match.toml --early $(MATCH_RESULTS)/3_3_place_gp.odb -j 4 --out build/signoff/ci-match-early
	signoff run signoff/chip.toml --early $(CHIP_RESULTS)/1_2_yosys.v -j 4 --out build/signoff/ci-chip-early

ci-floorplan:
	$(MAKE) --no-print-directory check-floorplan

# The matcher's chains as stitched at global placement, then the broken copies
ci-scan: ci-match-gpl
	$(MAKE) --no-print-directory scan-match scan-broken SCAN_MATCH_ODB=$(MATCH_RESULTS)/3_3_place_gp.odb

# Sign-off: both levels from a clean checkout to GDS, the sign-off command on
# each, then the project's own checks. Every step runs, then the tally decides.
SIGNOFF_STEPS := signoff-match signoff-chip handoff scan-final timing-flat timing-clock timing-hold timing-slew \
  timing-cases physical-checks physical-selftest handoff-selftest xprop figures

.PHONY: signoff signoff-build signoff-match signoff-chip scan-final

signoff: signoff-build
	$(call run_steps,$(SIGNOFF_STEPS),build/checks)

signoff-build: match-abstract chip-final chip-finish

signoff-match:
	signoff run signoff/match.toml -j 8

signoff-chip:
	signoff run signoff/chip.toml -j 8

scan-final:
	$(MAKE) --no-print-directory scan-chip scan-held SCAN_BUILD=build/scan-final \
	  SCAN_MATCH_ODB=$(MATCH_RESULTS)/6_final.odb SCAN_CHIP_ODB=$(CHIP_RESULTS)/6_final.odb

clean:
	rm -rf build/*
