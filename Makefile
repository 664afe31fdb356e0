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
include flow/flow.mk

# Continuous integration: every step runs, then the tally decides
CI_STEPS := ci-model ci-unit ci-bench ci-card ci-flow ci-early ci-floorplan

ci:
	@mkdir -p build/ci; passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > build/ci/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); result=PASS; \
	  else \
	    failed=$$((failed + 1)); result=FAIL; tail -30 build/ci/$$step.log; \
	  fi; \
	  echo "$$result $$step ($$(( $$(date +%s) - start )) s)"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-model: model-test bench-vectors-check

model-test:
	$(PYTHON) -m pytest -q model

ci-unit: unit-bank unit-link unit-voter unit-match

ci-bench:
	signoff run signoff/chip.toml --only lock,design,bench,mutants -j 6 --out build/signoff/ci-chip-bench
	signoff run signoff/match.toml --only lock,design -j 4 --out build/signoff/ci-match-design

ci-card: card-short

ci-flow: ci-match-gpl ci-chip-synth

ci-early:
	signoff run signoff/match.toml --early $(MATCH_RESULTS)/3_3_place_gp.odb -j 4 --out build/signoff/ci-match-early
	signoff run signoff/chip.toml --early $(CHIP_RESULTS)/1_2_yosys.v -j 4 --out build/signoff/ci-chip-early

ci-floorplan:
	$(MAKE) --no-print-directory check-floorplan

clean:
	rm -rf build/*
