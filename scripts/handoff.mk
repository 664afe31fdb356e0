# Views for chip integration, the package and the board

HANDOFF ?= build/handoff
HANDOFF_CHIP = $(HANDOFF)/chip
HANDOFF_MATCH = $(HANDOFF)/match
HANDOFF_LOGS = $(HANDOFF)/logs

# Inputs: each level's sign-off run folder, the flow's matcher views and the
# finished chip GDS, each replaceable on the command line
HANDOFF_CHIP_SIGNOFF ?= build/signoff/chip
HANDOFF_MATCH_SIGNOFF ?= build/signoff/match
HANDOFF_MATCH_RESULTS ?= $(MATCH_RESULTS)
HANDOFF_CHIP_GDS ?= $(CHIP_FINISHED_GDS)

HANDOFF_CORNERS ?= slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES ?= func shift
HANDOFF_FORWARDED ?= gnt_clk cfg_clk
HANDOFF_LYP ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
HANDOFF_STA ?= sta -no_init -no_splash -threads 2

# The flow names the matcher's Liberty files by role
handoff_role_slow_1p08V_125C = slow
handoff_role_typ_1p20V_25C = typ
handoff_role_fast_1p32V_m40C = fast

# Layers that every view must draw, and the finished chip's seal ring and fill on top
HANDOFF_LAYERS = Activ.drawing GatPoly.drawing Cont.drawing Metal1.drawing Via1.drawing Metal2.drawing \
  Via2.drawing Metal3.drawing Via3.drawing Metal4.drawing Via4.drawing Metal5.drawing TopVia1.drawing TopMetal1.drawing
HANDOFF_CHIP_LAYERS = $(HANDOFF_LAYERS) TopVia2.drawing TopMetal2.drawing Passiv.drawing EdgeSeal.drawing \
  Activ.filler GatPoly.filler Metal1.filler Metal2.filler Metal3.filler Metal4.filler Metal5.filler \
  TopMetal1.filler TopMetal2.filler
HANDOFF_CHIP_CELLS = katun_match RM_IHPSG13_2P_256x32_c2_bm_bist

# The run named in the pad list
PAD_LIST_RUN ?= the build of commit $(shell git rev-parse --short HEAD)

.PHONY: handoff handoff-views handoff-check handoff-pad-list handoff-selftest

handoff: handoff-views
	$(MAKE) --no-print-directory handoff-check

# Timer libraries of each level at one corner, the matcher's view among the chip's
handoff_libs_match = $(TIMING_LIBS_$(1))
handoff_libs_chip = $(TIMING_LIBS_$(1)) $(HANDOFF_MATCH)/katun_match_$(1).lib

# One mode's SDC written out in one piece, on the slow corner's layout. The
# matcher's budgets then count from the register nearest the mean clock
# arrival at the slow corner, where sign-off picks one at each corner.
handoff_sdc = HANDOFF_LIBS="$(call handoff_libs_$(1),slow_1p08V_125C)" HANDOFF_NETLIST=$(HANDOFF)/$(1)/katun_$(1).v \
  HANDOFF_TOP=katun_$(1) HANDOFF_SPEF=$(HANDOFF)/$(1)/katun_$(1)_slow_1p08V_125C.spef HANDOFF_SDC=sdc/$(1)_$(2).sdc \
  HANDOFF_SDC_OUT=$(HANDOFF)/$(1)/katun_$(1)_$(2).sdc \
  $(HANDOFF_STA) -exit scripts/handoff_sdc.tcl > $(HANDOFF_LOGS)/sdc_$(1)_$(2).log 2>&1 \
  || { tail -5 $(HANDOFF_LOGS)/sdc_$(1)_$(2).log; exit 1; }

# Setup and hold at the chip's pins at one corner, for the pad list
pad_timing = PAD_TIMING_OUT=$(HANDOFF)/timing/$(1).tsv PAD_TIMING_CORNER=$(1) PAD_TIMING_FORWARDED="$(HANDOFF_FORWARDED)" \
  TIMING_LIBS="$(call handoff_libs_chip,$(1))" TIMING_NETLISTS=$(HANDOFF_CHIP)/katun_chip.v TIMING_TOP=katun_chip \
  TIMING_SPEF=$(HANDOFF_CHIP)/katun_chip_$(1).spef TIMING_SDC=$(CHIP_FUNC_SDC) \
  $(HANDOFF_STA) -exit scripts/pad_timing.tcl > $(HANDOFF_LOGS)/pad_timing_$(1).log 2>&1 \
  || { tail -5 $(HANDOFF_LOGS)/pad_timing_$(1).log; exit 1; }

pad_list = $(ODB_PYTHON) scripts/pad_list.py --odb $(HANDOFF_CHIP_SIGNOFF)/layout/final.odb --sdc $(CHIP_FUNC_SDC) \
  --timing slow=$(HANDOFF)/timing/slow_1p08V_125C.tsv fast=$(HANDOFF)/timing/fast_1p32V_m40C.tsv \
  --run "$(PAD_LIST_RUN)" --rst $(1).rst --csv $(1).csv

# Sign-off writes each level's final netlist from the routed database, with
# the antenna diodes that the flow's own netlist leaves out and the SPEF holds.
handoff-views:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF_CHIP) $(HANDOFF_MATCH) $(HANDOFF_LOGS) $(HANDOFF)/timing
	cp $(HANDOFF_CHIP_GDS) $(HANDOFF_CHIP)/katun_chip.gds
	cp $(HANDOFF_MATCH_RESULTS)/6_final.gds $(HANDOFF_MATCH)/katun_match.gds
	cp $(HANDOFF_MATCH_RESULTS)/katun_match.lef $(HANDOFF_MATCH)/katun_match.lef
	$(foreach corner,$(HANDOFF_CORNERS), \
	  cp $(HANDOFF_MATCH_RESULTS)/katun_match_$(handoff_role_$(corner)).lib $(HANDOFF_MATCH)/katun_match_$(corner).lib &&) true
	cp $(HANDOFF_CHIP_SIGNOFF)/layout/final.v $(HANDOFF_CHIP)/katun_chip.v
	cp $(HANDOFF_MATCH_SIGNOFF)/layout/final.v $(HANDOFF_MATCH)/katun_match.v
	$(foreach corner,$(HANDOFF_CORNERS), \
	  cp $(HANDOFF_CHIP_SIGNOFF)/parasitics/$(corner).spef $(HANDOFF_CHIP)/katun_chip_$(corner).spef && \
	  cp $(HANDOFF_MATCH_SIGNOFF)/parasitics/$(corner).spef $(HANDOFF_MATCH)/katun_match_$(corner).spef &&) true
	@$(foreach level,match chip,$(foreach mode,$(HANDOFF_MODES), \
	  echo "hand-off SDC: $(level) $(mode)"; $(call handoff_sdc,$(level),$(mode));))
	@$(foreach corner,slow_1p08V_125C fast_1p32V_m40C, \
	  echo "pad timing: $(corner)"; $(call pad_timing,$(corner));)
	$(call pad_list,$(HANDOFF_CHIP)/pad_list)

# Every view read back as the package, board and integration tools will read it
handoff-check:
	@mkdir -p $(HANDOFF_LOGS)
	@failed=0; \
	$(KLAYOUT_PYTHON) scripts/handoff_check.py gds $(HANDOFF_CHIP)/katun_chip.gds --top katun_chip --lyp $(HANDOFF_LYP) \
	  --layers $(HANDOFF_CHIP_LAYERS) --cells $(HANDOFF_CHIP_CELLS) --def $(HANDOFF_CHIP_SIGNOFF)/layout/final.def \
	  || failed=1; \
	$(KLAYOUT_PYTHON) scripts/handoff_check.py gds $(HANDOFF_MATCH)/katun_match.gds --top katun_match --lyp $(HANDOFF_LYP) \
	  --layers $(HANDOFF_LAYERS) --size "$$(sed -n 's/^ *SIZE \([0-9.]*\) BY \([0-9.]*\) ;/\1 \2/p' $(HANDOFF_MATCH)/katun_match.lef)" \
	  || failed=1; \
	$(PYTHON) scripts/handoff_check.py pins --netlist $(HANDOFF_MATCH)/katun_match.v --module katun_match \
	  --lef $(HANDOFF_MATCH)/katun_match.lef \
	  --lib $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_MATCH)/katun_match_$(corner).lib) || failed=1; \
	$(foreach level,chip match, \
	  $(PYTHON) scripts/handoff_check.py spef --netlist $(HANDOFF)/$(level)/katun_$(level).v --module katun_$(level) \
	    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/katun_$(level)_$(corner).spef) || failed=1;) \
	$(foreach level,chip match,$(foreach mode,$(HANDOFF_MODES), \
	  HANDOFF_LIBS="$(call handoff_libs_$(level),slow_1p08V_125C)" HANDOFF_NETLIST=$(HANDOFF)/$(level)/katun_$(level).v \
	    HANDOFF_TOP=katun_$(level) HANDOFF_SDC_IN=$(HANDOFF)/$(level)/katun_$(level)_$(mode).sdc \
	    $(HANDOFF_STA) -exit scripts/handoff_sdc_read.tcl > $(HANDOFF_LOGS)/read_$(level)_$(mode).log 2>&1;)) \
	$(PYTHON) scripts/handoff_check.py sdc \
	  $(foreach level,chip match,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_LOGS)/read_$(level)_$(mode).log)) || failed=1; \
	if [ $$failed -eq 0 ]; then echo "PASS handoff-check: every view in $(HANDOFF) read back"; \
	else echo "FAIL handoff-check: a view in $(HANDOFF) did not read back"; exit 1; fi

# The pad list in doc/, from the timing that the last hand-off build left
handoff-pad-list:
	$(call pad_list,$(PAD_LIST))

# Bad views in tests/cases/handoff: the good ones must pass, each bad one fail
HANDOFF_CASES = tests/cases/handoff
HANDOFF_SELFTEST = $(CHECKS)/selftest/handoff
handoff_case_libs = $(TIMING_CELL_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib

handoff-selftest:
	@rm -rf $(HANDOFF_SELFTEST); mkdir -p $(HANDOFF_SELFTEST)
	$(KLAYOUT_PYTHON) $(HANDOFF_CASES)/gds_cases.py --lyp $(HANDOFF_LYP) --out $(HANDOFF_SELFTEST)
	$(KLAYOUT_PYTHON) scripts/handoff_check.py gds $(HANDOFF_SELFTEST)/tiny_block.gds --top tiny_block \
	  --lyp $(HANDOFF_LYP) --layers Metal1.drawing Metal2.drawing --size "20 20"
	$(PYTHON) scripts/handoff_check.py pins --netlist $(HANDOFF_CASES)/tiny_block.v --module tiny_block \
	  --lef $(HANDOFF_CASES)/tiny_block.lef --lib slow_1p08V_125C=$(HANDOFF_CASES)/tiny_block_slow_1p08V_125C.lib
	$(PYTHON) scripts/handoff_check.py spef --netlist $(HANDOFF_CASES)/tiny_block.v --module tiny_block \
	  $(HANDOFF_CASES)/tiny_block.spef
	HANDOFF_LIBS="$(handoff_case_libs)" HANDOFF_NETLIST=$(HANDOFF_CASES)/tiny_block.v HANDOFF_TOP=tiny_block \
	  HANDOFF_SDC_IN=$(HANDOFF_CASES)/tiny_block.sdc \
	  $(HANDOFF_STA) -exit scripts/handoff_sdc_read.tcl > $(HANDOFF_SELFTEST)/read_good.log 2>&1
	$(PYTHON) scripts/handoff_check.py sdc $(HANDOFF_SELFTEST)/read_good.log
	$(call expect_fail,$(KLAYOUT_PYTHON) scripts/handoff_check.py gds $(HANDOFF_SELFTEST)/tiny_block_no_metal2.gds \
	  --top tiny_block --lyp $(HANDOFF_LYP) --layers Metal1.drawing Metal2.drawing, \
	  $(HANDOFF_SELFTEST)/gds.log,has no Metal2.drawing)
	$(call expect_fail,$(PYTHON) scripts/handoff_check.py pins --netlist $(HANDOFF_CASES)/tiny_block.v --module tiny_block \
	  --lef $(HANDOFF_CASES)/tiny_block.lef --lib slow_1p08V_125C=$(HANDOFF_CASES)/tiny_block_missing_pin.lib, \
	  $(HANDOFF_SELFTEST)/pins.log,tiny_block_missing_pin.lib lacks the port y)
	$(call expect_fail,$(PYTHON) scripts/handoff_check.py spef --netlist $(HANDOFF_CASES)/tiny_block.v \
	  --module tiny_block $(HANDOFF_CASES)/tiny_block_stray_net.spef, \
	  $(HANDOFF_SELFTEST)/spef.log,net stray is not in the netlist)
	HANDOFF_LIBS="$(handoff_case_libs)" HANDOFF_NETLIST=$(HANDOFF_CASES)/tiny_block.v HANDOFF_TOP=tiny_block \
	  HANDOFF_SDC_IN=$(HANDOFF_CASES)/tiny_block_unmatched.sdc \
	  $(HANDOFF_STA) -exit scripts/handoff_sdc_read.tcl > $(HANDOFF_SELFTEST)/read_bad.log 2>&1
	$(call expect_fail,$(PYTHON) scripts/handoff_check.py sdc $(HANDOFF_SELFTEST)/read_bad.log, \
	  $(HANDOFF_SELFTEST)/sdc.log,enable)
	@echo "PASS handoff-selftest: the good cases read back, each bad one failed"
