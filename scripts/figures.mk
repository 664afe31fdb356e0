# Latency and throughput: the bench's workload run and the card test against the specification's limits

FIGURES_BUILD ?= build/figures
FIGURES_CASES := $(sort $(wildcard tests/cases/figures/*.log))

.PHONY: figures figures-bad

figures: bench-build
	mkdir -p $(FIGURES_BUILD)
	-$(BENCH_BUILD)/obj/Vkatun_tb +test=workload +period_ns=$(BENCH_PERIOD) > $(FIGURES_BUILD)/workload.log 2>&1
	-$(MAKE) --no-print-directory -j2 -f tests/card/card.mk card-short > $(FIGURES_BUILD)/card.log 2>&1
	$(PYTHON) scripts/bench_figures.py --bench $(FIGURES_BUILD)/workload.log --card $(FIGURES_BUILD)/card.log

# Every bad log must be refused
figures-bad:
	@[ -n "$(FIGURES_CASES)" ] || { echo "no bad logs in tests/cases/figures"; exit 1; }
	@mkdir -p $(FIGURES_BUILD)
	@for case in $(FIGURES_CASES); do \
	  card=$${case%.log}.card; \
	  if [ -f $$card ]; then options="--card $$card"; else options=""; fi; \
	  if $(PYTHON) scripts/bench_figures.py --bench $$case $$options > $(FIGURES_BUILD)/$$(basename $$case).out 2>&1; then \
	    echo "figures-bad: $$case was accepted"; exit 1; \
	  fi; \
	  echo "$$case: $$(grep -m1 'FIGURES ERROR' $(FIGURES_BUILD)/$$(basename $$case).out)"; \
	done
