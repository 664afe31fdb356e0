# Katun-SCH build and test entry points

SHELL := /bin/bash
export TMPDIR := /tmp

PYTHON ?= /usr/bin/python3
JOBS ?= 4

.PHONY: all ci unit model-test bench-signoff early signoff clean

all: ci

include tests/unit/match.mk
include tests/unit/bank.mk
include tests/unit/core.mk
include tests/unit/link.mk
include tests/unit/voter.mk
include tb/bench.mk
include tests/card/card.mk
include flow/flow.mk

# Model
model-test:
	$(PYTHON) -m pytest -q model

# Sign-off bench on the RTL
bench-signoff:
	signoff run signoff/chip.toml --only lock,design,bench --out build/signoff/ci-chip

clean:
	rm -rf build/*
