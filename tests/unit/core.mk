# Core smoke test: katun_chip with echoing peers
# Included from the top Makefile, or run alone with make -f tests/unit/core.mk.

CORE_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
CORE_BUILD ?= build/unit/core
CORE_RTL ?= rtl/katun_pkg.sv $(filter-out rtl/katun_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CORE_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

CORE_SOURCES := \
	$(CORE_DIR)core_smoke_tb.sv \
	$(CORE_RTL) \
	tests/models/kit_cells.sv \
	$(CORE_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(CORE_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# The kit SRAM model needs FUNCTIONAL to leave out its timing checks.
CORE_VERILATOR_FLAGS := --binary --timing -j 2 --top-module core_smoke_tb \
	-DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD

CORE_LINT_SOURCES := \
	$(CORE_RTL) \
	tests/models/kit_cells.sv \
	$(CORE_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(CORE_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

CORE_BINARY := $(CORE_BUILD)/obj/Vcore_smoke_tb

.PHONY: unit-core unit-core-build unit-core-lint unit-core-clean

unit-core: $(CORE_BINARY)
	$(CORE_BINARY) | tee $(CORE_BUILD)/smoke.log
	@grep -q ' 0 failed' $(CORE_BUILD)/smoke.log

unit-core-build: $(CORE_BINARY)

$(CORE_BINARY): $(CORE_SOURCES)
	@mkdir -p $(CORE_BUILD)
	verilator $(CORE_VERILATOR_FLAGS) --Mdir $(CORE_BUILD)/obj -o Vcore_smoke_tb $(CORE_SOURCES) \
		> $(CORE_BUILD)/verilator.log 2>&1 || (tail -40 $(CORE_BUILD)/verilator.log; exit 1)

# Lint of the chip level. The kit's SRAM model and the shared cell models are
# outside our rules, so only warnings in rtl/ count.
unit-core-lint:
	@mkdir -p $(CORE_BUILD)
	-verilator --lint-only -Wall -DFUNCTIONAL --top-module katun_chip $(CORE_LINT_SOURCES) > $(CORE_BUILD)/lint.log 2>&1
	@! grep -E '^%(Warning|Error)[^:]*: rtl/' $(CORE_BUILD)/lint.log

unit-core-clean:
	rm -rf $(CORE_BUILD)
