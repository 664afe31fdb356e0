# Physical checks of our own, chip finishing and the pad list

MATCH_RESULTS ?= build/orfs/match/results/ihp-sg13g2/match/base
CHIP_RESULTS ?= build/orfs/chip/results/ihp-sg13g2/chip/base
CHECKS ?= build/checks
FINISH ?= build/finish

# Python with the klayout module, and the one inside openroad for odb
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
ODB_PYTHON ?= openroad -python -no_splash -exit

# Inputs, each replaceable on the command line
CHIP_START_ODB ?= $(CHIP_RESULTS)/2_floorplan.odb
MATCH_START_ODB ?= $(MATCH_RESULTS)/2_floorplan.odb
CHIP_PLACED_ODB ?= $(CHIP_RESULTS)/3_place.odb
CHIP_ODB ?= $(CHIP_RESULTS)/6_final.odb
CHIP_GDS ?= $(CHIP_RESULTS)/6_final.gds
CHIP_FINISHED_GDS ?= $(FINISH)/katun_chip.gds
CHIP_FLOORPLAN_MK ?= build/flow/chip/floorplan.mk
CHIP_FUNC_SDC ?= sdc/chip_func.sdc
TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
CHIP_IR_DIR ?= build/signoff/chip/ir
MATCH_IR_DIR ?= build/signoff/match/ir
MATCH_ODB ?= $(MATCH_RESULTS)/6_final.odb
PAD_LIST ?= doc/pad_list
CHIP_TOP ?= katun_chip
DENSITY_THREADS ?= 3

# A check on a bad input must fail, and say why in the words given
expect_fail = if $(1) > $(2) 2>&1; then cat $(2); echo "selftest: FAIL, the check passed a bad input"; exit 1; fi; \
  cat $(2); grep -q "$(3)" $(2)

# Die and core as the floorplan generator gave them to the flow
CHIP_CORE_AREA = $(shell sed -n 's/^export CORE_AREA = //p' $(CHIP_FLOORPLAN_MK))
CHIP_DIE_SIZE = $(shell sed -n 's/^export DIE_AREA = 0 0 //p' $(CHIP_FLOORPLAN_MK))

.PHONY: physical-checks physical-selftest check-outline check-outline-placed check-keepout-gds
.PHONY: check-tm2 check-current-density chip-finish pad-list
.PHONY: selftest-outline selftest-signal-layers selftest-keepout-gds selftest-tm2 selftest-current-density selftest-pad-list
.PHONY: check-density selftest-current-unmatched selftest-density placement-picture selftest-floorplan-straps

physical-checks: check-outline check-keepout-gds check-tm2 check-current-density check-density

physical-selftest: selftest-outline selftest-signal-layers selftest-keepout-gds selftest-tm2 selftest-current-density \
  selftest-current-unmatched selftest-density selftest-pad-list selftest-floorplan-straps

# Utilization, aspect ratio, the keep-out and the signal layers on the routed chip
check-outline:
	$(ODB_PYTHON) scripts/check_outline.py --chip-start $(CHIP_START_ODB) --match-start $(MATCH_START_ODB) \
	  --chip $(CHIP_ODB)

# The same before routing, with the keep-out's wires left out
check-outline-placed:
	$(ODB_PYTHON) scripts/check_outline.py --chip-start $(CHIP_START_ODB) --match-start $(MATCH_START_ODB) \
	  --chip $(CHIP_PLACED_ODB) --placed

# Keep-out on the finished GDS, fill aside
check-keepout-gds:
	$(KLAYOUT_PYTHON) scripts/check_keepout_gds.py $(CHIP_FINISHED_GDS) --core "$(CHIP_CORE_AREA)"

check-tm2:
	@mkdir -p $(CHECKS)
	$(KLAYOUT_PYTHON) scripts/check_tm2_spacing.py $(CHIP_FINISHED_GDS) --report $(CHECKS)/tm2_spacing.lyrdb

# Currents from signoff's ir check of each level, on the database that it read
check-current-density:
	$(ODB_PYTHON) scripts/check_current_density.py --odb $(CHIP_ODB) --lef $(TECH_LEF) $(CHIP_IR_DIR)/*.current.csv
	$(ODB_PYTHON) scripts/check_current_density.py --odb $(MATCH_ODB) --lef $(TECH_LEF) $(MATCH_IR_DIR)/*.current.csv

# The kit's density rules alone on the finished GDS
check-density:
	$(KLAYOUT_PYTHON) scripts/check_density.py $(CHIP_FINISHED_GDS) --work $(CHECKS)/density --threads $(DENSITY_THREADS)

# Seal ring and fill, the GDS that is handed off, as the stage after the ECO
define chip_finish_commands
$(KLAYOUT_PYTHON) scripts/chip_finish.py $(CHIP_GDS) --out $(CHIP_FINISHED_GDS) \
  --die "$(CHIP_DIE_SIZE)" --core "$(CHIP_CORE_AREA)" --work $(FINISH)
endef

chip-finish: chip-eco-pins
	$(call stage_script,chip_finish_commands)
	$(STAGE) $@ --after $^ --script $(STAGES)/$@.sh --inputs scripts/chip_finish.py

# Pad list for the package and board teams, committed in doc/, with the
# pin timing of the last hand-off build
pad-list: handoff-pad-list

# Bad inputs, made here from the real ones or by tests/cases/gds_cases.py
selftest-outline:
	@mkdir -p $(CHECKS)/selftest
	$(ODB_PYTHON) tests/cases/chip_db_cases.py keepout $(CHIP_PLACED_ODB) --out $(CHECKS)/selftest/keepout_intrusion.odb
	$(call expect_fail,$(ODB_PYTHON) scripts/check_outline.py --chip-start $(CHIP_START_ODB) \
	  --match-start $(MATCH_START_ODB) --chip $(CHECKS)/selftest/keepout_intrusion.odb --placed, \
	  $(CHECKS)/selftest/outline.log,MISS 1 instances in the keep-out)

# A signal wire on TopMetal1 must fail the signal layers
selftest-signal-layers:
	@mkdir -p $(CHECKS)/selftest
	$(ODB_PYTHON) tests/cases/chip_db_cases.py signal_layer $(CHIP_PLACED_ODB) --out $(CHECKS)/selftest/signal_above_metal5.odb
	$(call expect_fail,$(ODB_PYTHON) scripts/check_outline.py --chip-start $(CHIP_START_ODB) \
	  --match-start $(MATCH_START_ODB) --chip $(CHECKS)/selftest/signal_above_metal5.odb --placed, \
	  $(CHECKS)/selftest/signal_layers.log,signal nets wired outside Metal1 to Metal5)

# The matcher moved by half a strap pitch puts every stub on a strap of the
# other net
selftest-floorplan-straps:
	@mkdir -p $(CHECKS)/selftest
	$(ODB_PYTHON) tests/cases/chip_db_cases.py match_shift $(CHIP_START_ODB) --out $(CHECKS)/selftest/match_half_pitch.odb
	$(call expect_fail,$(ODB_PYTHON) scripts/check_floorplan.py --chip-floorplan $(CHECKS)/selftest/match_half_pitch.odb, \
	  $(CHECKS)/selftest/floorplan_straps.log,VSS stub at y [0-9.]* um meets a VDD strap)

selftest-keepout-gds selftest-tm2: $(CHECKS)/selftest/keepout_wire.gds

$(CHECKS)/selftest/keepout_wire.gds: tests/cases/gds_cases.py $(CHIP_FLOORPLAN_MK)
	$(KLAYOUT_PYTHON) tests/cases/gds_cases.py --out $(CHECKS)/selftest --core "$(CHIP_CORE_AREA)"

selftest-keepout-gds:
	$(call expect_fail,$(KLAYOUT_PYTHON) scripts/check_keepout_gds.py $(CHECKS)/selftest/keepout_wire.gds \
	  --core "$(CHIP_CORE_AREA)",$(CHECKS)/selftest/keepout_gds.log,1 on Metal2)

selftest-tm2:
	$(KLAYOUT_PYTHON) scripts/check_tm2_spacing.py $(CHECKS)/selftest/tm2_clean.gds
	$(call expect_fail,$(KLAYOUT_PYTHON) scripts/check_tm2_spacing.py $(CHECKS)/selftest/tm2_broken.gds, \
	  $(CHECKS)/selftest/tm2.log,FAIL 2 places under 5 um)

# The chip's real currents times 1000 must break the limits
selftest-current-density:
	@mkdir -p $(CHECKS)/selftest/ir
	for file in $(CHIP_IR_DIR)/*.current.csv; do \
	  awk -F, 'BEGIN { OFS = "," } NR > 1 { $$7 = $$7 * 1000 } { print }' $$file > $(CHECKS)/selftest/ir/$$(basename $$file); \
	done
	$(call expect_fail,$(ODB_PYTHON) scripts/check_current_density.py --odb $(CHIP_ODB) --lef $(TECH_LEF) \
	  $(CHECKS)/selftest/ir/*.current.csv,$(CHECKS)/selftest/current_density.log,over the limit: Metal1)

# One supply piece moved off the grid must stay unmatched
selftest-current-unmatched:
	@mkdir -p $(CHECKS)/selftest/ir_moved
	for file in $(CHIP_IR_DIR)/*.current.csv; do \
	  awk -F, 'BEGIN { OFS = "," } NR == 2 { $$2 = $$2 + 5000; $$5 = $$5 + 5000 } { print }' $$file \
	    > $(CHECKS)/selftest/ir_moved/$$(basename $$file); \
	done
	$(call expect_fail,$(ODB_PYTHON) scripts/check_current_density.py --odb $(CHIP_ODB) --lef $(TECH_LEF) \
	  $(CHECKS)/selftest/ir_moved/*.current.csv,$(CHECKS)/selftest/current_unmatched.log,match no wire or via)

# The sealed GDS before any fill must break the global density minimums
selftest-density:
	@mkdir -p $(CHECKS)/selftest
	$(call expect_fail,$(KLAYOUT_PYTHON) scripts/check_density.py $(FINISH)/1_sealed.gds --work $(CHECKS)/selftest/density \
	  --threads $(DENSITY_THREADS),$(CHECKS)/selftest/density.log,GFil.g: 1)

# The functional SDC without its port budgets must leave pads without timing
selftest-pad-list:
	@mkdir -p $(CHECKS)/selftest
	sed '/chip_func_ports.sdc/d' $(CHIP_FUNC_SDC) > $(CHECKS)/selftest/chip_func_no_ports.sdc
	$(call expect_fail,$(ODB_PYTHON) scripts/pad_list.py --odb $(CHIP_PLACED_ODB) \
	  --sdc $(CHECKS)/selftest/chip_func_no_ports.sdc --rst $(CHECKS)/selftest/pad_list.rst \
	  --csv $(CHECKS)/selftest/pad_list.csv,$(CHECKS)/selftest/pad_list.log,input req_mark has no input delay budget)

# Placed chip with its cells coloured by region, for the runs folder
PLACEMENT_PNG ?= $(CHECKS)/placement.png
placement-picture:
	@mkdir -p $(CHECKS)
	$(ODB_PYTHON) scripts/placement_groups.py $(CHIP_PLACED_ODB) $(CHECKS)/placement_boxes.txt
	KATUN_BOXES=$(CHECKS)/placement_boxes.txt KATUN_PNG=$(PLACEMENT_PNG) $(KLAYOUT_PYTHON) scripts/placement_picture.py
