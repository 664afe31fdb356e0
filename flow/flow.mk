# Physical flow of the matcher partition and the chip

FLOW_THREADS ?= 8
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(FLOW_THREADS)

MATCH_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/match/config.mk WORK_HOME=build/orfs/match
MATCH_RESULTS = build/orfs/match/results/ihp-sg13g2/match/base

CHIP_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/chip/config.mk WORK_HOME=build/orfs/chip
CHIP_RESULTS = build/orfs/chip/results/ihp-sg13g2/chip/base

PYTHON ?= python3

STDCELL_SLOW = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: match-synth match-floorplan match-place match-abstract match-final match-eco
.PHONY: chip-synth chip-floorplan chip-place chip-cts chip-eco chip-final ci-match-gpl ci-chip-synth check-floorplan

# Matcher partition
match-synth:
	$(MATCH_ORFS) synth
	$(PYTHON) scripts/floorplan.py match --netlist $(MATCH_RESULTS)/1_2_yosys.v --out build/flow/match

match-floorplan: match-synth
	$(MATCH_ORFS) floorplan

match-place: match-floorplan
	$(MATCH_ORFS) place

match-final: match-place
	$(MATCH_ORFS) finish

# Timing ECO on the routed matcher, against sign-off's own extraction of it,
# in two rounds, each followed by the final report. The second round starts
# from the first one's extraction, since rerouted nets move the figures again.
# The GDS then gets its metal fill, which the chip reads with it.
MATCH_ECO_SIGNOFF = build/signoff/match-eco
MATCH_ECO_ROUNDS = 1 2
match-eco: match-final
	for round in $(MATCH_ECO_ROUNDS); do \
	  signoff run signoff/match.toml --only parasitics -j $(FLOW_THREADS) --out $(MATCH_ECO_SIGNOFF) || exit 1; \
	  RESULTS_DIR=$(MATCH_RESULTS) REPORTS_DIR=build/orfs/match/reports/ihp-sg13g2/match/base \
	    KATUN_SDC=sdc/match_flow.sdc ECO_SPEF_SLOW=$(MATCH_ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	    ECO_SPEF_FAST=$(MATCH_ECO_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
	    openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/match/eco_timing.tcl \
	    > build/orfs/match/logs/ihp-sg13g2/match/base/6_eco_$$round.log 2>&1 || exit 1; \
	  $(MATCH_ORFS) do-6_report || exit 1; \
	done
	$(MATCH_ORFS) do-gds
	$(KLAYOUT_PYTHON) scripts/metal_fill.py $(MATCH_RESULTS)/6_final.gds --out $(MATCH_RESULTS)/6_final_filled.gds
	mv $(MATCH_RESULTS)/6_final_filled.gds $(MATCH_RESULTS)/6_final.gds

# One corner per session, or every view gets the slow clock-to-output. The
# abstract obstructs every layer that the block uses, so the TopMetal2
# obstruction is then cut back around the supply stubs.
match-abstract: match-eco
	for corner in slow fast typ; do \
	  $(MATCH_ORFS) do-generate_abstract CORNERS=$$corner || exit 1; \
	done
	$(PYTHON) flow/match/stub_obstruction.py $(MATCH_RESULTS)/katun_match.lef

# Chip, with the matcher as a macro
chip-synth: match-abstract
	$(CHIP_ORFS) synth
	$(PYTHON) scripts/floorplan.py chip --netlist $(CHIP_RESULTS)/1_2_yosys.v \
	  --match-netlist $(MATCH_RESULTS)/1_2_yosys.v --match-lef $(MATCH_RESULTS)/katun_match.lef \
	  --out build/flow/chip

chip-floorplan: chip-synth
	$(CHIP_ORFS) floorplan

chip-place: chip-floorplan
	$(CHIP_ORFS) place

chip-cts: chip-place
	$(CHIP_ORFS) cts
	$(MAKE) --no-print-directory $(CHIP_RESULTS)/4_2_hold.done

# Hold repair on the tree's database, one session for each mode and corner:
# mission mode on the flow's constraints, shift on sign-off's own. It edits
# 4_cts.odb in place, so it starts again from the tree's own copy each time,
# and runs only when the tree, the script or the constraints have changed.
CHIP_HOLD_SESSIONS = func:slow shift:slow func:fast shift:fast
$(CHIP_RESULTS)/4_2_hold.done: $(CHIP_RESULTS)/4_1_cts.odb flow/chip/hold_repair.tcl $(wildcard sdc/chip_*.sdc)
	cp $(CHIP_RESULTS)/4_1_cts.odb $(CHIP_RESULTS)/4_cts.odb
	for session in $(CHIP_HOLD_SESSIONS); do \
	  mode=$${session%%:*}; corner=$${session##*:}; \
	  sdc=sdc/chip_flow.sdc; [ $$mode = shift ] && sdc=sdc/chip_shift.sdc; \
	  RESULTS_DIR=$(CHIP_RESULTS) MATCH_RESULTS=$(MATCH_RESULTS) KATUN_SDC=$$sdc HOLD_MODE=$$mode HOLD_CORNER=$$corner \
	    HOLD_SLACK_MARGIN=0.05 openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/chip/hold_repair.tcl \
	    > build/orfs/chip/logs/ihp-sg13g2/chip/base/4_2_hold_$${mode}_$$corner.log 2>&1 || exit 1; \
	done
	touch $@

# Timing ECO on the routed chip (flow/chip/eco.tcl), one session a step:
# sizing against sign-off's slow extraction, hold against its fast one, then
# the detailed route of the changed nets, antennas and fill into 6_1_fill.odb,
# and the flow's final report and GDS from it. It builds nothing ahead of
# itself and works on 6_final.odb as it stands, with the extraction of that
# database in CHIP_ECO_PARASITICS (signoff run ... --only parasitics). A
# finished round rewrites 6_final.odb, so the next round needs a new
# extraction. CHIP_ECO_STEPS resumes a round at a later step.
CHIP_ECO_PARASITICS ?= build/signoff/chip/parasitics
CHIP_ECO_SDC ?= sdc/chip_flow.sdc
CHIP_ECO_STEPS ?= slow fast route
CHIP_LOGS = build/orfs/chip/logs/ihp-sg13g2/chip/base
CHIP_REPORTS = build/orfs/chip/reports/ihp-sg13g2/chip/base
chip-eco:
	@test $(CHIP_ECO_PARASITICS)/slow_1p08V_125C.spef -nt $(CHIP_RESULTS)/6_final.odb || \
	  { echo "chip-eco: $(CHIP_ECO_PARASITICS) is older than $(CHIP_RESULTS)/6_final.odb"; exit 1; }
	mkdir -p $(CHIP_LOGS) $(CHIP_REPORTS)
	for step in $(CHIP_ECO_STEPS); do \
	  RESULTS_DIR=$(CHIP_RESULTS) REPORTS_DIR=$(CHIP_REPORTS) MATCH_RESULTS=$(MATCH_RESULTS) \
	    KATUN_SDC=$(CHIP_ECO_SDC) ECO_STEP=$$step ECO_PARASITICS=$(CHIP_ECO_PARASITICS) \
	    openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/chip/eco.tcl \
	    > $(CHIP_LOGS)/6_eco_$$step.log 2>&1 || exit 1; \
	done
	cp $(CHIP_RESULTS)/6_final.sdc $(CHIP_RESULTS)/6_1_fill.sdc
	$(CHIP_ORFS) do-6_report
	$(CHIP_ORFS) do-gds

chip-final: chip-cts
	$(CHIP_ORFS) finish

# CI: the matcher through global placement, then the flow gate on it
ci-match-gpl: match-synth
	$(MATCH_ORFS) $(MATCH_RESULTS)/3_3_place_gp.odb
	KATUN_ODB=$(MATCH_RESULTS)/3_3_place_gp.odb KATUN_SDC=sdc/match_flow.sdc \
	  KATUN_LIBS="$(STDCELL_SLOW)" \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 openroad -no_init -no_splash -threads 4 -exit scripts/flow_gate.tcl

check-floorplan:
	openroad -python -no_splash -exit scripts/check_floorplan.py

# CI: the chip netlist with the matcher a black box, for its early check. The
# netlist alone is made, since the database after it wants the matcher's LEF.
ci-chip-synth:
	$(CHIP_ORFS) $(CHIP_RESULTS)/1_2_yosys.v
