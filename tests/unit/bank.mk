# Counter bank and memory BIST unit testbenches, included from the top Makefile
# or run alone with make -f tests/unit/bank.mk

BANK_BUILD ?= build/unit/bank
BANK_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
BANK_RTL := rtl/katun_pkg.sv rtl/cnt_bank.sv rtl/sram_2p_256x32.sv rtl/secded_enc.sv rtl/secded_dec.sv
BANK_VERILATOR := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL

.PHONY: unit-bank unit-bank-cnt unit-bank-cnt5 unit-bank-mbist

unit-bank: unit-bank-cnt unit-bank-cnt5 unit-bank-mbist

# FUNCTIONAL selects the kit model's behavioural core
unit-bank-cnt:
	mkdir -p $(BANK_BUILD)
	$(BANK_VERILATOR) --top-module cnt_bank_tb -Mdir $(BANK_BUILD)/cnt \
		$(BANK_SRAM_MODELS) $(BANK_RTL) tests/unit/cnt_bank_tb.sv > $(BANK_BUILD)/cnt.build.log 2>&1 \
		|| { tail -20 $(BANK_BUILD)/cnt.build.log; exit 1; }
	$(BANK_BUILD)/cnt/Vcnt_bank_tb

unit-bank-cnt5:
	mkdir -p $(BANK_BUILD)
	$(BANK_VERILATOR) --top-module cnt_bank_tb -GNCLASS=5 -GSEED=7 -Mdir $(BANK_BUILD)/cnt5 \
		$(BANK_SRAM_MODELS) $(BANK_RTL) tests/unit/cnt_bank_tb.sv > $(BANK_BUILD)/cnt5.build.log 2>&1 \
		|| { tail -20 $(BANK_BUILD)/cnt5.build.log; exit 1; }
	$(BANK_BUILD)/cnt5/Vcnt_bank_tb

unit-bank-mbist:
	mkdir -p $(BANK_BUILD)
	$(BANK_VERILATOR) --top-module mbist_tb -Mdir $(BANK_BUILD)/mbist \
		$(BANK_SRAM_MODELS) $(BANK_RTL) rtl/bank_copies.sv rtl/mbist.sv tests/unit/mbist_tb.sv > $(BANK_BUILD)/mbist.build.log 2>&1 \
		|| { tail -20 $(BANK_BUILD)/mbist.build.log; exit 1; }
	$(BANK_BUILD)/mbist/Vmbist_tb
	$(BANK_BUILD)/mbist/Vmbist_tb +stuck_bank=5
