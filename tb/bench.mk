# Chip testbench: vectors from the reference model, Verilator build and runs

BENCH_BUILD ?= build/bench
BENCH_TESTS := workload reset_pin reset_soft reset_peer reset_sweep reset_edges peers overrun startup \
               ecc_queue bist registers test_mode
BENCH_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
# Runs that fail on the current RTL; each is a listed miss until the RTL is fixed
BENCH_OPEN :=
BENCH_RTL ?= rtl
BENCH_SOURCES := tb/katun_tb.sv $(sort $(wildcard $(BENCH_RTL)/*.sv)) tests/models/kit_cells.sv \
                 $(BENCH_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                 $(BENCH_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
BENCH_PERIOD := 7.2727

.PHONY: bench bench-open bench-build bench-starts bench-starts-more bench-resets bench-resets-bad \
        bench-vectors bench-vectors-check bench-model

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

# Runs each test of $(2) from each start of $(1), with its log in $(3); each
# must end with BENCH PASS
define bench_from_starts
	@mkdir -p $(3); status=0; \
	for start in $(1); do \
	  case $$start in \
	    zeros) args="+verilator+rand+reset+0" ;; \
	    ones) args="+verilator+rand+reset+1" ;; \
	    *) args="+verilator+rand+reset+2 +verilator+seed+$${start#seed}" ;; \
	  esac; \
	  for test in $(2); do \
	    log=$(3)/$$start-$$test.log; \
	    $(BENCH_BUILD)/obj/Vkatun_tb $$args +test=$$test +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    last=$$(grep -v '^- ' $$log | tail -1); \
	    echo "$$start $$test: $$last"; \
	    [ "$$last" = "BENCH PASS" ] || status=1; \
	  done; \
	done; \
	exit $$status
endef

# Every run from the random starts of sign-off's gate-level bench (seeds 1 to
# 3) and from all ones, and with bench-starts-more from seeds 4 to 12
BENCH_STARTS := seed1 seed2 seed3 ones
BENCH_MORE_STARTS := seed4 seed5 seed6 seed7 seed8 seed9 seed10 seed11 seed12

bench-starts: bench-build
	$(call bench_from_starts,$(BENCH_STARTS),$(BENCH_TESTS),$(BENCH_BUILD)/starts)

bench-starts-more: bench-build
	$(call bench_from_starts,$(BENCH_MORE_STARTS),$(BENCH_TESTS),$(BENCH_BUILD)/starts)

# Reset runs beyond sign-off's twelve, from a start of zeros and from every
# start above. The seed also draws reset_random's trials.
BENCH_RESET_TESTS := reset_cross reset_random

bench-resets: bench-build
	$(call bench_from_starts,zeros $(BENCH_STARTS) $(BENCH_MORE_STARTS),$(BENCH_RESET_TESTS),$(BENCH_BUILD)/resets)

# Each case in tests/cases/resets is a patch that gives the RTL one reset
# fault, and the run named with it must fail on the patched copy
BENCH_RESET_CASES := crc_error_kept:reset_cross fifo_read_core:reset_cross peer_a_by_core:reset_cross \
                     receiver_by_peer:reset_cross peer_b_by_peer_a:reset_cross status_late:reset_cross \
                     grant_hold_stuck:reset_cross spi_csn_on_sck:reset_cross sync_short:reset_random

bench-resets-bad:
	@status=0; \
	for entry in $(BENCH_RESET_CASES); do \
	  case=$${entry%%:*}; test=$${entry#*:}; dir=$(BENCH_BUILD)/bad/$$case; \
	  rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
	  patch -s -p1 -d $$dir < tests/cases/resets/$$case.patch || exit 1; \
	  $(MAKE) --no-print-directory bench-build BENCH_RTL=$$dir/rtl BENCH_BUILD=$$dir > $$dir/make.log 2>&1 \
	    || { tail -20 $$dir/make.log; exit 1; }; \
	  $$dir/obj/Vkatun_tb +test=$$test +period_ns=$(BENCH_PERIOD) > $$dir/$$test.log 2>&1; \
	  last=$$(grep -v '^- ' $$dir/$$test.log | tail -1); \
	  echo "$$case $$test: $$last"; \
	  grep -m 2 '^BENCH ERROR' $$dir/$$test.log; \
	  [ "$$last" != "BENCH PASS" ] || status=1; \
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
