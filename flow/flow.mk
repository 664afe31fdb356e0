# Physical flow of the matcher partition and the chip

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=4

MATCH_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/match/config.mk WORK_HOME=build/orfs/match
MATCH_RESULTS = build/orfs/match/results/ihp-sg13g2/match/base

CHIP_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/chip/config.mk WORK_HOME=build/orfs/chip
CHIP_RESULTS = build/orfs/chip/results/ihp-sg13g2/chip/base

PYTHON ?= python3

STDCELL_SLOW = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: match-synth match-floorplan match-place match-abstract
.PHONY: chip-synth chip-floorplan chip-place ci-match-gpl ci-chip-synth check-floorplan

# Matcher partition
match-synth:
	$(MATCH_ORFS) synth
	$(PYTHON) scripts/floorplan.py match --netlist $(MATCH_RESULTS)/1_2_yosys.v --out build/flow/match

match-floorplan: match-synth
	$(MATCH_ORFS) floorplan

match-place: match-floorplan
	$(MATCH_ORFS) place

# One corner per session, or every view gets the slow clock-to-output
match-abstract: match-place
	for corner in slow fast typ; do \
	  $(MATCH_ORFS) do-generate_abstract CORNERS=$$corner || exit 1; \
	done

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
