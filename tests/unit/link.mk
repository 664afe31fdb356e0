# Link unit tests: frame transmitter to peer receiver, and the SPI register block

LINK_BUILD ?= build/unit/link
LINK_SEEDS ?= 1 2 3 4

LINK_VERILATOR_FLAGS := --binary --timing -j 2 -Wno-fatal --x-assign unique --x-initial unique

LINK_FRAME_SOURCES := tests/unit/link_tb.sv rtl/xchg_tx.sv rtl/frame_tx.sv rtl/crc8.sv rtl/xchg_rx.sv rtl/sync_2ff.sv
LINK_SPI_SOURCES := rtl/katun_pkg.sv tests/unit/spi_tb.sv rtl/spi_regs.sv rtl/spi_shift.sv rtl/sync_2ff.sv

.PHONY: unit-link unit-link-frames unit-link-spi

unit-link: unit-link-frames unit-link-spi

$(LINK_BUILD)/frames/Vlink_tb: $(LINK_FRAME_SOURCES)
	@mkdir -p $(LINK_BUILD)/frames
	verilator $(LINK_VERILATOR_FLAGS) --top-module link_tb --Mdir $(LINK_BUILD)/frames -o Vlink_tb $(LINK_FRAME_SOURCES) \
		> $(LINK_BUILD)/frames/verilator.log 2>&1 || (tail -40 $(LINK_BUILD)/frames/verilator.log; exit 1)

$(LINK_BUILD)/spi/Vspi_tb: $(LINK_SPI_SOURCES)
	@mkdir -p $(LINK_BUILD)/spi
	verilator $(LINK_VERILATOR_FLAGS) --top-module spi_tb --Mdir $(LINK_BUILD)/spi -o Vspi_tb $(LINK_SPI_SOURCES) \
		> $(LINK_BUILD)/spi/verilator.log 2>&1 || (tail -40 $(LINK_BUILD)/spi/verilator.log; exit 1)

# Each seed draws its own clock offset, board delay and start state.
unit-link-frames: $(LINK_BUILD)/frames/Vlink_tb
	@for seed in $(LINK_SEEDS); do \
		$< +seed=$$seed +verilator+seed+$$seed +verilator+rand+reset+2 > $(LINK_BUILD)/frames/seed$$seed.log 2>&1; \
		status=$$?; grep -h 'passed,' $(LINK_BUILD)/frames/seed$$seed.log; \
		if [ $$status -ne 0 ]; then grep -m 20 'ERROR\|FAIL' $(LINK_BUILD)/frames/seed$$seed.log; exit 1; fi; \
	done

unit-link-spi: $(LINK_BUILD)/spi/Vspi_tb
	@for seed in $(LINK_SEEDS); do \
		$< +seed=$$seed +verilator+seed+$$seed +verilator+rand+reset+2 > $(LINK_BUILD)/spi/seed$$seed.log 2>&1; \
		status=$$?; grep -h 'passed,' $(LINK_BUILD)/spi/seed$$seed.log; \
		if [ $$status -ne 0 ]; then grep -m 20 'ERROR\|FAIL' $(LINK_BUILD)/spi/seed$$seed.log; exit 1; fi; \
	done
