# Card-level test: three copies of katun_chip wired as on the fabric card.
# Included from the top Makefile, or run alone with make -f tests/card/card.mk.

CARD_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
CARD_BUILD ?= build/card
# Packages go first because Verilator reads the files in order, and the card
# package takes the class count from the chip package.
CARD_RTL_PACKAGES := $(sort $(wildcard rtl/*_pkg.sv))
CARD_RTL ?= $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CARD_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CARD_SEED ?= 1

CARD_SOURCES := \
	$(CARD_RTL_PACKAGES) \
	$(CARD_DIR)card_pkg.sv \
	$(CARD_DIR)board_link.sv \
	$(CARD_DIR)frame_monitor.sv \
	$(CARD_DIR)card_tb.sv \
	$(CARD_RTL) \
	tests/models/kit_cells.sv \
	$(CARD_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(CARD_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# The kit SRAM model needs FUNCTIONAL to leave out its timing checks.
CARD_VERILATOR_FLAGS := --binary --timing -j 4 --output-split-cfuncs 1000 --top-module card_tb \
	-DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
	--x-assign unique --x-initial unique -MAKEFLAGS OPT_FAST=-O1

CARD_BINARY := $(CARD_BUILD)/obj/Vcard_tb

# Each group runs as its own simulation, so make -j4 runs them side by side.
CARD_SHORT_GROUPS := r1 r2,r3 r4,r5,r6 r7,r8 rr1,rr2 s4 t1 t2 s5,s6 t3 s7 s8 t4 t5 t6
CARD_LONG_GROUPS := r1 r2 r3 r4 r5 r6 r7 r8 rr1 rr2 rr3 rr4 s4 t1 t2 s5 s6 t3 s7 s8 t4 t5 t6
# RR4.23 fails on the present RTL where it runs after RR3: with marks 23
# request cycles apart the burst holds the marked undo, and the repairs that
# wait for it miss the next snapshot. Run alone, with other phases, it passes.
CARD_OPEN_GROUPS := rr3,rr4

.PHONY: card-build card-short card-long card-open card-open-bad card-clean

card-build: $(CARD_BINARY)

$(CARD_BINARY): $(CARD_SOURCES) $(CARD_DIR)card_s4.svh $(CARD_DIR)card_rr.svh $(CARD_DIR)card_slot.svh $(CARD_DIR)card_start.svh \
		$(CARD_DIR)card_pair.svh $(CARD_DIR)card_bank.svh
	@mkdir -p $(CARD_BUILD)
	verilator $(CARD_VERILATOR_FLAGS) -I$(CARD_DIR) --Mdir $(CARD_BUILD)/obj -o Vcard_tb $(CARD_SOURCES) \
		> $(CARD_BUILD)/verilator.log 2>&1 || (tail -40 $(CARD_BUILD)/verilator.log; exit 1)

card-short: $(addprefix card-short-,$(CARD_SHORT_GROUPS))
	@cat $(foreach group,$(CARD_SHORT_GROUPS),$(CARD_BUILD)/short-$(group).log) | \
		awk '/^PASS /{p++} /^FAIL /{f++; print} /^latency:/{print} END{printf "card-short: %d passed, %d failed\n", p, f; exit (f > 0)}'

card-long: $(addprefix card-long-,$(CARD_LONG_GROUPS))
	@cat $(foreach group,$(CARD_LONG_GROUPS),$(CARD_BUILD)/long-$(group).log) | \
		awk '/^PASS /{p++} /^FAIL /{f++; print} /^latency:/{print} END{printf "card-long: %d passed, %d failed\n", p, f; exit (f > 0)}'

# Passes while every open group still fails on its own check and on nothing
# else. A group that stops without its summary line is an error, not the
# expected failure.
CARD_OPEN_CHECK_rr3,rr4 := ^FAIL RR4\.2[34] rejoin:

card-open: $(addprefix card-short-,$(CARD_OPEN_GROUPS))
	@status=0; failing=""; \
	$(foreach group,$(CARD_OPEN_GROUPS),log=$(CARD_BUILD)/short-$(group).log; \
	if ! grep -q '^[0-9]* passed, [0-9]* failed' $$log; then \
		echo "card-open: $(group) ended without its result line"; status=1; \
	elif grep '^FAIL ' $$log | grep -Ev '$(CARD_OPEN_CHECK_$(group))'; then \
		echo "card-open: $(group) fails a check other than its own"; status=1; \
	elif ! grep -Eq '$(CARD_OPEN_CHECK_$(group))' $$log; then \
		echo "card-open: $(group) no longer fails"; status=1; \
	else \
		failing="$$failing $(group)"; \
	fi;) \
	echo "card-open: still failing:$${failing:- none}"; \
	exit $$status

# card-open must refuse each stand-in simulation in tests/cases/card_open
CARD_OPEN_CASES := $(sort $(wildcard tests/cases/card_open/*.sh))

card-open-bad:
	@[ -n "$(CARD_OPEN_CASES)" ] || { echo "no cases in tests/cases/card_open"; exit 1; }
	@for case in $(CARD_OPEN_CASES); do \
		build=$(CARD_BUILD)/open-bad/$$(basename $$case .sh); rm -rf $$build; mkdir -p $$build; \
		if $(MAKE) --no-print-directory -f $(CARD_DIR)card.mk card-open CARD_BUILD=$$build CARD_BINARY=$(CURDIR)/$$case \
			> $$build.log 2>&1; then \
			echo "card-open-bad: $$case was accepted"; exit 1; \
		fi; \
		echo "$$case: $$(grep -m1 'card-open: [a-z0-9]* ' $$build.log)"; \
	done

# A failing group still leaves its log for the summary above.
# A group that stops without its summary line counts as a failure.
card-short-%: $(CARD_BINARY)
	-$(CARD_BINARY) +tests=$* +seed=$(CARD_SEED) > $(CARD_BUILD)/short-$*.log 2>&1
	@grep -q '^[0-9]* passed, [0-9]* failed' $(CARD_BUILD)/short-$*.log || \
		echo "FAIL $*: simulation ended without a result" >> $(CARD_BUILD)/short-$*.log
	@grep '^[0-9]* passed, [0-9]* failed' $(CARD_BUILD)/short-$*.log | sed 's/^/$*: /'

card-long-%: $(CARD_BINARY)
	-$(CARD_BINARY) +tests=$* +seed=$(CARD_SEED) +long > $(CARD_BUILD)/long-$*.log 2>&1
	@grep -q '^[0-9]* passed, [0-9]* failed' $(CARD_BUILD)/long-$*.log || \
		echo "FAIL $*: simulation ended without a result" >> $(CARD_BUILD)/long-$*.log
	@grep '^[0-9]* passed, [0-9]* failed' $(CARD_BUILD)/long-$*.log | sed 's/^/$*: /'

card-clean:
	rm -rf $(CARD_BUILD)
