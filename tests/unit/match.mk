# Matcher unit testbench, at the planned and the smallest class count

# The matcher's eval functions are large, so they are split and built at -O1
# to keep the C++ compile near a minute.

MATCH_UNIT_DIR ?= build/unit/match
MATCH_UNIT_RTL = rtl/katun_pkg.sv rtl/katun_match.sv rtl/match_class_select.sv rtl/match_round_robin.sv \
                 rtl/match_pointers.sv rtl/match_snapshot.sv rtl/match_status.sv rtl/clk_gate.sv
MATCH_UNIT_MODELS = tests/models/kit_cells.sv
MATCH_UNIT_BENCH = tests/unit/katun_match_tb.sv

.PHONY: unit-match unit-match-8 unit-match-4

unit-match: unit-match-8 unit-match-4

unit-match-8 unit-match-4: unit-match-%:
	mkdir -p $(MATCH_UNIT_DIR)/nclass$*
	verilator --binary --timing -j 2 --top-module katun_match_tb -GNCLASS=$* \
	  --output-split-cfuncs 1000 -MAKEFLAGS OPT_FAST=-O1 \
	  -Mdir $(MATCH_UNIT_DIR)/nclass$* -o katun_match_tb \
	  $(MATCH_UNIT_BENCH) $(MATCH_UNIT_RTL) $(MATCH_UNIT_MODELS)
	$(MATCH_UNIT_DIR)/nclass$*/katun_match_tb
