# Four-state power-up simulation of the chip RTL in Icarus Verilog

XPROP_BUILD ?= build/xprop
XPROP_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
XPROP_RTL := $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
XPROP_MODELS := tests/models/kit_cells.sv \
                $(XPROP_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                $(XPROP_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# The bad design loses the reset of the sticky alarm bits, so the alarm pin
# must stay unknown and the simulation must say so.
XPROP_BAD_FILE := rtl/spi_regs.sv
XPROP_BAD_RTL := $(filter-out $(XPROP_BAD_FILE),$(XPROP_RTL)) $(XPROP_BUILD)/bad/spi_regs.sv

.PHONY: xprop xprop-good xprop-bad

xprop: xprop-good xprop-bad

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
	iverilog -g2012 -DFUNCTIONAL -s xprop_tb -o $(1)/xprop.vvp \
	  tests/xprop/xprop_tb.sv $(1)/katun_chip.v $(XPROP_MODELS) > $(1)/iverilog.log 2>&1 \
	  || { tail -20 $(1)/iverilog.log; exit 1; }
	vvp -n $(1)/xprop.vvp > $(1)/xprop.log 2>&1 || true
endef

xprop-good:
	$(call xprop_simulate,$(XPROP_BUILD)/good,$(XPROP_RTL))
	@grep '^XPROP' $(XPROP_BUILD)/good/xprop.log
	@[ "$$(grep '^XPROP' $(XPROP_BUILD)/good/xprop.log | tail -1)" = "XPROP PASS" ]

xprop-bad:
	mkdir -p $(XPROP_BUILD)/bad
	sed '/alarm_bits <= .0;/d' $(XPROP_BAD_FILE) > $(XPROP_BUILD)/bad/spi_regs.sv
	! cmp -s $(XPROP_BAD_FILE) $(XPROP_BUILD)/bad/spi_regs.sv
	$(call xprop_simulate,$(XPROP_BUILD)/bad,$(XPROP_BAD_RTL))
	@grep '^XPROP' $(XPROP_BUILD)/bad/xprop.log | head -3
	@grep -q '^XPROP ERROR.* alarm x' $(XPROP_BUILD)/bad/xprop.log
	@! grep -q '^XPROP PASS' $(XPROP_BUILD)/bad/xprop.log
	@echo "xprop-bad: the alarm without its reset is reported unknown"
