# Scan flush of the stitched netlists, matcher and chip
# Included from the top Makefile, or run alone with make -f tests/scan/scan.mk.

SCAN_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
SCAN_BUILD ?= build/scan
PYTHON ?= python3

# Placed databases by default; point the netlists at 6_final.v for the routed ones
SCAN_MATCH_ODB ?= build/orfs/match/results/ihp-sg13g2/match/base/3_place.odb
SCAN_CHIP_ODB ?= build/orfs/chip/results/ihp-sg13g2/chip/base/3_place.odb
SCAN_MATCH_NETLIST ?= $(SCAN_BUILD)/match/katun_match.v
SCAN_CHIP_NETLIST ?= $(SCAN_BUILD)/chip/katun_chip.v

SCAN_STDCELL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SCAN_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SCAN_CELLS := $(SCAN_BUILD)/cells.v

# The kit SRAM model needs FUNCTIONAL to leave out its timing checks. The pad
# models declare the pad pin inout, which Verilator takes for a write to the
# chip input on it (ASSIGNIN).
SCAN_VERILATOR = verilator --binary --timing -j 2 --output-split-cfuncs 1000 -MAKEFLAGS OPT_FAST=-O1 \
	-DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-ASSIGNIN

.PHONY: scan-match scan-chip scan-broken scan-held

# Standard cells from the Liberty functions. The clock gate has none there, so
# it comes from the project's models, with the pads and the few cells that the
# RTL instantiates.
$(SCAN_CELLS): $(SCAN_STDCELL_LIB)
	mkdir -p $(dir $@)
	yosys -q -p "read_liberty -ignore_miss_func $(SCAN_STDCELL_LIB); \
	  delete sg13g2_mux2_2 sg13g2_buf_8 sg13g2_dfrbp_1; write_verilog -noattr $@"

$(SCAN_BUILD)/match/katun_match.v: $(SCAN_MATCH_ODB)
	mkdir -p $(dir $@)
	SCAN_ODB=$< SCAN_NETLIST=$@ openroad -no_init -no_splash -threads 2 -exit $(SCAN_DIR)write_netlist.tcl

$(SCAN_BUILD)/chip/katun_chip.v: $(SCAN_CHIP_ODB)
	mkdir -p $(dir $@)
	SCAN_ODB=$< SCAN_NETLIST=$@ openroad -no_init -no_splash -threads 2 -exit $(SCAN_DIR)write_netlist.tcl

# Lengths traced from the netlist, then a flush that must end with SCAN PASS
define scan_flush
	mkdir -p $(1)
	$(PYTHON) $(SCAN_DIR)scan_chains.py $(2) --out $(1)/scan_lengths.svh
	$(SCAN_VERILATOR) --top-module $(3) -I$(1) -Mdir $(1)/obj \
	  $(SCAN_DIR)scan_flush.sv $(SCAN_DIR)$(3).sv $(4) \
	  > $(1)/build.log 2>&1 || { tail -40 $(1)/build.log; exit 1; }
	$(1)/obj/V$(3) > $(1)/flush.log; cat $(1)/flush.log
	[ "$$(grep -v '^- ' $(1)/flush.log | tail -1)" = "SCAN PASS" ]
endef

scan-match: $(SCAN_CELLS) $(SCAN_MATCH_NETLIST)
	$(call scan_flush,$(SCAN_BUILD)/match,--netlist $(SCAN_MATCH_NETLIST),scan_match_tb,\
	  $(SCAN_MATCH_NETLIST) $(SCAN_CELLS) tests/models/kit_cells.sv)

scan-chip: $(SCAN_CELLS) $(SCAN_MATCH_NETLIST) $(SCAN_CHIP_NETLIST)
	$(call scan_flush,$(SCAN_BUILD)/chip,--netlist $(SCAN_CHIP_NETLIST) --match-netlist $(SCAN_MATCH_NETLIST),scan_chip_tb,\
	  $(SCAN_CHIP_NETLIST) $(SCAN_MATCH_NETLIST) $(SCAN_CELLS) tests/models/kit_cells.sv \
	  $(SCAN_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(SCAN_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)

# The flush must fail on two broken copies of the matcher netlist: one flop
# left out of chain 0 (the trace finds it), and one flop of chain 0 that
# captures instead of shifting (only the flush finds it).
scan-broken: $(SCAN_CELLS) $(SCAN_MATCH_NETLIST)
	mkdir -p $(SCAN_BUILD)/broken
	for case in "skip:scan_chains: FAIL" "hold:SCAN FAIL"; do \
	  fault=$${case%%:*}; expected=$${case#*:}; \
	  $(PYTHON) $(SCAN_DIR)scan_chains.py --netlist $(SCAN_MATCH_NETLIST) --fault $$fault \
	    --out $(SCAN_BUILD)/broken/$$fault.v || exit 1; \
	  $(MAKE) --no-print-directory -f $(SCAN_DIR)scan.mk scan-match SCAN_BUILD=$(SCAN_BUILD)/broken/$$fault \
	    SCAN_MATCH_NETLIST=$(SCAN_BUILD)/broken/$$fault.v SCAN_CELLS=$(SCAN_CELLS) > $(SCAN_BUILD)/broken/$$fault.log 2>&1; \
	  if ! grep -q "^$$expected" $(SCAN_BUILD)/broken/$$fault.log; then \
	    echo "scan-broken: the $$fault fault did not end in $$expected"; exit 1; \
	  fi; \
	  grep -h -e "FAIL" -e "wrong," $(SCAN_BUILD)/broken/$$fault.log | grep -v " 0 wrong" | head -3; \
	done; \
	echo "scan-broken: both faults failed as they must"

# The chip flush must stop when the tester moves a pin that shift holds still
scan-held: scan-chip
	$(SCAN_BUILD)/chip/obj/Vscan_chip_tb +move_held > $(SCAN_BUILD)/chip/held.log 2>&1 || true
	grep -q "^SCAN FAIL: a held pin changed" $(SCAN_BUILD)/chip/held.log || \
	  { echo "scan-held: a moved pin went unnoticed"; exit 1; }
	echo "scan-held: the moved pin failed the flush as it must"
