# Chip testbench: vectors from the reference model, Verilator build and runs

BENCH_BUILD ?= build/bench
BENCH_TESTS := workload reset_pin reset_soft reset_peer reset_sweep reset_edges peers overrun startup \
               ecc_queue bist registers test_mode
BENCH_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
# Runs that fail on the current RTL; each is a listed miss until the RTL is fixed
BENCH_OPEN :=
BENCH_SOURCES := tb/katun_tb.sv $(sort $(wildcard rtl/*.sv)) tests/models/kit_cells.sv \
                 $(BENCH_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                 $(BENCH_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
BENCH_PERIOD := 7.2727

.PHONY: bench bench-open bench-build bench-starts bench-vectors bench-vectors-check bench-model

bench-build: $(BENCH_BUILD)/obj/Vkatun_tb

$(BENCH_BUILD)/obj/Vkatun_tb: $(BENCH_SOURCES)
	mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -j 2 --output-split-cfuncs 1000 -MAKEFLAGS OPT_FAST=-O1 -Wno-fatal -Wno-lint -Wno-style --top-module katun_tb \
	  -Mdir $(BENCH_BUILD)/obj $(BENCH_SOURCES) > $(BENCH_BUILD)/build.log 2>&1 \
	  || { tail -40 $(BENCH_BUILD)/build.log; exit 1; }

# Each run must end with BENCH PASS
bench: bench-build
	@status=0; \
	for test in $(BENCH_TESTS); do \
	  $(BENCH_BUILD)/obj/Vkatun_tb +test=$$test +period_ns=$(BENCH_PERIOD) \
	    > $(BENCH_BUILD)/$$test.log 2>&1; \
	  last=$$(grep -v '^- ' $(BENCH_BUILD)/$$test.log | tail -1); \
	  echo "$$test: $$last"; \
	  [ "$$last" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status

# Every run from the random starts of sign-off's gate-level bench (seeds 1 to
# 3) and from all ones; each must end with BENCH PASS
BENCH_STARTS := seed1 seed2 seed3 ones

bench-starts: bench-build
	@mkdir -p $(BENCH_BUILD)/starts; status=0; \
	for start in $(BENCH_STARTS); do \
	  case $$start in \
	    ones) args="+verilator+rand+reset+1" ;; \
	    *) args="+verilator+rand+reset+2 +verilator+seed+$${start#seed}" ;; \
	  esac; \
	  for test in $(BENCH_TESTS); do \
	    log=$(BENCH_BUILD)/starts/$$start-$$test.log; \
	    $(BENCH_BUILD)/obj/Vkatun_tb $$args +test=$$test +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    last=$$(grep -v '^- ' $$log | tail -1); \
	    echo "$$start $$test: $$last"; \
	    [ "$$last" = "BENCH PASS" ] || status=1; \
	  done; \
	done; \
	exit $$status

bench-open:
	$(MAKE) --no-print-directory bench BENCH_TESTS="$(BENCH_OPEN)"

bench-vectors:
	$(PYTHON) -m model.gen_vectors --out tb/vectors

# Regenerate into the build folder and fail on any difference from the committed vectors
bench-vectors-check:
	rm -rf $(BENCH_BUILD)/vectors
	$(PYTHON) -m model.gen_vectors --out $(BENCH_BUILD)/vectors
	diff -r -q tb/vectors $(BENCH_BUILD)/vectors

bench-model:
	$(PYTHON) -m pytest -q model/test_model.py
