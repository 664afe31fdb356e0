# Voter unit testbench
# Included from the top Makefile, or run alone with make -f tests/unit/voter.mk.

VOTER_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
VOTER_BUILD ?= build/unit/voter
VOTER_RTL ?= rtl
VOTER_SOURCES := \
	$(VOTER_DIR)voter_tb.sv \
	$(VOTER_RTL)/voter.sv \
	$(VOTER_RTL)/voter_op_port.sv \
	$(VOTER_RTL)/voter_popcount.sv
VOTER_BINARY := $(VOTER_BUILD)/obj/Vvoter_tb

.PHONY: unit-voter unit-voter-build unit-voter-lint unit-voter-clean

unit-voter: $(VOTER_BINARY)
	$(VOTER_BINARY) +verilator+seed+$(or $(VOTER_SEED),1) | tee $(VOTER_BUILD)/voter.log
	@grep -q ' 0 failed' $(VOTER_BUILD)/voter.log

unit-voter-build: $(VOTER_BINARY)

$(VOTER_BINARY): $(VOTER_SOURCES)
	@mkdir -p $(VOTER_BUILD)
	verilator --binary --timing -j 2 --top-module voter_tb --unroll-count 4 -Wno-fatal -Wno-lint -Wno-style \
		--Mdir $(VOTER_BUILD)/obj -o Vvoter_tb $(VOTER_SOURCES) \
		> $(VOTER_BUILD)/verilator.log 2>&1 || (tail -40 $(VOTER_BUILD)/verilator.log; exit 1)

unit-voter-lint:
	verilator --lint-only -Wall --top-module voter $(filter-out %_tb.sv,$(VOTER_SOURCES))

unit-voter-clean:
	rm -rf $(VOTER_BUILD)
