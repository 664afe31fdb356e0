# Four-state power-up simulation of the chip in Icarus Verilog, RTL and final netlists

XPROP_BUILD ?= build/xprop
XPROP_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
XPROP_SRAM_MODELS := $(XPROP_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                     $(XPROP_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
XPROP_RTL := $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
XPROP_MODELS := tests/models/kit_cells.sv $(XPROP_SRAM_MODELS)

# The bad design loses the reset of the sticky alarm bits, so the alarm pin
# must stay unknown and the simulation must say so.
XPROP_BAD_FILE := rtl/spi_regs.sv
XPROP_BAD_RTL := $(filter-out $(XPROP_BAD_FILE),$(XPROP_RTL)) $(XPROP_BUILD)/bad/spi_regs.sv

.PHONY: xprop xprop-good xprop-bad xprop-final xprop-final-bad

xprop: xprop-good xprop-bad

# Compile and run. Icarus says sorry for every conditional edge path in the
# kit's specify blocks, which it leaves out anyway, so those lines are kept out
# of the error report.
define xprop_run
	iverilog -g2012 -DFUNCTIONAL -s xprop_tb -o $(1)/xprop.vvp \
	  tests/xprop/xprop_tb.sv $(2) > $(1)/iverilog.log 2>&1 \
	  || { grep -v 'sorry: ifnone' $(1)/iverilog.log | tail -20; exit 1; }
	vvp -n $(1)/xprop.vvp > $(1)/xprop.log 2>&1 || true
endef

# Icarus can't take the matcher's packed arrays indexed by a loop variable, so
# Yosys (read_slang) first elaborates the RTL into plain flops and multiplexers,
# one module for each instance. A multiplexer with an unknown select gives X
# where its inputs differ, which is more pessimistic than an if in the RTL, and
# a case with an unknown select takes its default, as the RTL does. The
# hierarchy is kept because Icarus takes minutes to compile the flat design.
define xprop_simulate
	mkdir -p $(1)
	yosys -q -l $(1)/yosys.log -p "read_verilog -sv -lib tests/models/kit_cells.sv; \
	  read_verilog -DFUNCTIONAL -lib $(XPROP_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v; \
	  read_slang --keep-hierarchy --top katun_chip --ignore-assertions $(2); \
	  bwmuxmap; opt_clean; write_verilog -noattr $(1)/katun_chip.v" > /dev/null || { tail -20 $(1)/yosys.log; exit 1; }
	$(call xprop_run,$(1),$(1)/katun_chip.v $(XPROP_MODELS))
endef

# Verdicts
define xprop_pass
	@grep '^XPROP' $(1)/xprop.log
	@[ "$$(grep '^XPROP' $(1)/xprop.log | tail -1)" = "XPROP PASS" ]
endef

define xprop_alarm_unknown
	@grep '^XPROP' $(1)/xprop.log | head -3
	@grep '^XPROP' $(1)/xprop.log | tail -1
	@grep -q '^XPROP ERROR.* alarm x' $(1)/xprop.log
	@grep '^XPROP' $(1)/xprop.log | tail -1 | grep -q '^XPROP FAIL: [0-9]* errors$$'
endef

xprop-good:
	$(call xprop_simulate,$(XPROP_BUILD)/good,$(XPROP_RTL))
	$(call xprop_pass,$(XPROP_BUILD)/good)

xprop-bad:
	mkdir -p $(XPROP_BUILD)/bad
	sed '/alarm_bits <= .0;/d' $(XPROP_BAD_FILE) > $(XPROP_BUILD)/bad/spi_regs.sv
	! cmp -s $(XPROP_BAD_FILE) $(XPROP_BUILD)/bad/spi_regs.sv
	$(call xprop_simulate,$(XPROP_BUILD)/bad,$(XPROP_BAD_RTL))
	$(call xprop_alarm_unknown,$(XPROP_BUILD)/bad)
	@echo "xprop-bad: the alarm without its reset is reported unknown"

# Final netlists
XPROP_CHIP_ODB ?= build/orfs/chip/results/ihp-sg13g2/chip/base/6_final.odb
XPROP_MATCH_ODB ?= build/orfs/match/results/ihp-sg13g2/match/base/6_final.odb
XPROP_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
XPROP_CELL_MODEL := $(XPROP_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
XPROP_KIT_MODELS := $(XPROP_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                    $(XPROP_KIT)/sg13g2_io/verilog/sg13g2_io.v $(XPROP_SRAM_MODELS)

# The netlists leave out the physical-only cells and the supply pins, as the
# scan flush's do. Both are written again on every run, so a netlist from
# another database is never reused.
define xprop_netlist
	SCAN_ODB=$(1) SCAN_NETLIST=$(2).partial openroad -no_init -no_splash -threads 2 -exit \
	  tests/scan/write_netlist.tcl > $(2).log 2>&1 && mv $(2).partial $(2) || { tail -5 $(2).log; exit 1; }
endef

# Every flop and latch of the kit model drives Q through a zero-delay buffer,
# and Icarus passes a clock edge down the zero-delay tree one buffer at a
# time, so a flop deep in the tree can take the data that a shallower flop
# launched on the same edge. The copy of the model delays Q and Q_N by 0.1 ns,
# so that every flop samples before any Q moves. That is well inside the
# testbench's 1.8 ns between a clk edge and its sample.
XPROP_Q_DELAY := 0.1

define xprop_final_simulate
	mkdir -p $(1)
	sed 's/^\(\s*\)buf (\(Q\|Q_N\), /\1buf #($(XPROP_Q_DELAY)) (\2, /' $(XPROP_CELL_MODEL) > $(1)/sg13g2_stdcell.v
	grep -q 'buf #($(XPROP_Q_DELAY)) (Q,' $(1)/sg13g2_stdcell.v
	! grep -q 'buf (Q' $(1)/sg13g2_stdcell.v
	$(call xprop_run,$(1),$(2) $(1)/katun_match.v $(1)/sg13g2_stdcell.v $(XPROP_KIT_MODELS))
endef

xprop-final:
	mkdir -p $(XPROP_BUILD)/final
	$(call xprop_netlist,$(XPROP_CHIP_ODB),$(XPROP_BUILD)/final/katun_chip.v)
	$(call xprop_netlist,$(XPROP_MATCH_ODB),$(XPROP_BUILD)/final/katun_match.v)
	$(call xprop_final_simulate,$(XPROP_BUILD)/final,$(XPROP_BUILD)/final/katun_chip.v)
	$(call xprop_pass,$(XPROP_BUILD)/final)

# The bad netlist ties off the reset of the alarm flop and of the four sticky
# alarm bits that feed it, the flops found by name in the chip netlist.
XPROP_ALARM_FLOPS := u_core/u_spi_regs/alarm\(_bits\[[0-3]\]\)\?\$$_DFF

xprop-final-bad:
	mkdir -p $(XPROP_BUILD)/final-bad
	$(call xprop_netlist,$(XPROP_CHIP_ODB),$(XPROP_BUILD)/final-bad/katun_chip_good.v)
	$(call xprop_netlist,$(XPROP_MATCH_ODB),$(XPROP_BUILD)/final-bad/katun_match.v)
	sed '\#^ *sg13g2_[a-z0-9_]* \\$(XPROP_ALARM_FLOPS)#,/;/ s/\.RESET_B([^)]*)/.RESET_B(1'"'"'b1)/' \
	  $(XPROP_BUILD)/final-bad/katun_chip_good.v > $(XPROP_BUILD)/final-bad/katun_chip.v
	diff $(XPROP_BUILD)/final-bad/katun_chip_good.v $(XPROP_BUILD)/final-bad/katun_chip.v \
	  | grep '^>' > $(XPROP_BUILD)/final-bad/tied.txt || true
	[ "$$(grep -c "RESET_B(1'b1)" $(XPROP_BUILD)/final-bad/tied.txt)" = 5 ]
	[ "$$(wc -l < $(XPROP_BUILD)/final-bad/tied.txt)" = 5 ]
	$(call xprop_final_simulate,$(XPROP_BUILD)/final-bad,$(XPROP_BUILD)/final-bad/katun_chip.v)
	$(call xprop_alarm_unknown,$(XPROP_BUILD)/final-bad)
	@echo "xprop-final-bad: the alarm flops without their reset are reported unknown"
