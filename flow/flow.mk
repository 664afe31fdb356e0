# Physical flow of the matcher partition and the chip

FLOW_THREADS ?= 8
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(FLOW_THREADS)

MATCH_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/match/config.mk WORK_HOME=build/orfs/match
MATCH_RESULTS = build/orfs/match/results/ihp-sg13g2/match/base

CHIP_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/chip/config.mk WORK_HOME=build/orfs/chip
CHIP_RESULTS = build/orfs/chip/results/ihp-sg13g2/chip/base

PYTHON ?= python3

STDCELL_SLOW = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: match-synth match-floorplan match-place match-cts match-route match-final match-eco match-abstract
.PHONY: chip-synth chip-floorplan chip-place chip-cts chip-hold chip-grt chip-route chip-final chip-eco chip-eco-pins
.PHONY: ci-match-gpl ci-chip-synth check-floorplan

# Every stage runs through scripts/stage.py, which skips it when its stamp in
# build/stages holds the same key: a hash of its commands, of make's
# command-line variables, of the content of the committed files listed with it
# and of the keys of the stages before it. A stage of several commands writes
# them to a script there first, so that they join the key. The ORFS steps are
# called by their do- targets, which leave ORFS's own date checks out.
STAGE = $(PYTHON) scripts/stage.py run
STAGES = build/stages
stage_script = $(shell mkdir -p $(STAGES))$(file >$(STAGES)/$@.sh,$($(1)))

# One name for every stage of a make invocation, in the record
ifndef STAGE_INVOCATION
export STAGE_INVOCATION := $(shell date -u +%Y-%m-%dT%H:%M:%S.%3NZ)
endif

# The ECO stages' extraction reads the design file's top, platform, macros
# and flow entries, not its bench or RTL lists, so only those join their keys
ECO_DESIGN_ENTRIES = top,platform,macros,flow

# Matcher partition
MATCH_INPUTS = flow/match/config.mk flow/common/wire_rc.tcl sdc/match_flow.sdc sdc/match_clock.sdc sdc/match_ports.sdc

define match_synth_commands
$(MATCH_ORFS) do-yosys-canonicalize do-yosys do-1_synth
$(PYTHON) scripts/floorplan.py match --netlist $(MATCH_RESULTS)/1_2_yosys.v --out build/flow/match
endef

match-synth:
	$(call stage_script,match_synth_commands)
	$(STAGE) $@ --script $(STAGES)/$@.sh --inputs $(MATCH_INPUTS) rtl/katun_pkg.sv rtl/katun_match.sv 'rtl/match_*.sv' \
	  rtl/clk_gate.sv scripts/floorplan.py

match-floorplan: match-synth
	$(STAGE) $@ --after $^ --inputs $(MATCH_INPUTS) flow/common/make_tracks.tcl flow/common/fastroute.tcl \
	  flow/common/scan_replace.tcl flow/match/pdn.tcl flow/match/supply_pins.tcl -- $(MATCH_ORFS) do-floorplan

match-place: match-floorplan
	$(STAGE) $@ --after $^ --inputs $(MATCH_INPUTS) flow/common/scan_stitch.tcl flow/common/supplies.tcl \
	  flow/common/place_repair.tcl flow/common/rebuffer_chains.tcl -- $(MATCH_ORFS) do-place

match-cts: match-place
	$(STAGE) $@ --after $^ --inputs $(MATCH_INPUTS) flow/common/post_cts.tcl flow/common/rebuffer_chains.tcl \
	  flow/match/clock_fanout.tcl -- $(MATCH_ORFS) do-cts

match-route: match-cts
	$(STAGE) $@ --after $^ --inputs $(MATCH_INPUTS) flow/common/global_route.tcl flow/common/boundary_antennas.tcl \
	  flow/common/fastroute.tcl flow/common/supplies.tcl -- $(MATCH_ORFS) do-route

# The routed database is kept aside, for the timing ECO to start from
define match_final_commands
$(MATCH_ORFS) do-finish
$(MATCH_ORFS) do-gds
cp $(MATCH_RESULTS)/6_final.odb $(MATCH_RESULTS)/6_final_before_eco.odb
endef

match-final: match-route
	$(call stage_script,match_final_commands)
	$(STAGE) $@ --after $^ --script $(STAGES)/$@.sh --inputs $(MATCH_INPUTS)

# Timing ECO on the routed matcher, against sign-off's own extraction of it,
# in two rounds, each followed by the final report. The second round starts
# from the first one's extraction, since rerouted nets move the figures again.
# The GDS then gets its metal fill, which the chip reads with it.
MATCH_ECO_SIGNOFF = build/signoff/match-eco
MATCH_ECO_ROUNDS = 1 2
define match_eco_commands
cp $(MATCH_RESULTS)/6_final_before_eco.odb $(MATCH_RESULTS)/6_final.odb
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
endef

match-eco: match-final
	$(call stage_script,match_eco_commands)
	$(STAGE) $@ --after $^ --script $(STAGES)/$@.sh --inputs $(MATCH_INPUTS) flow/match/eco_timing.tcl \
	  scripts/metal_fill.py signoff/match.toml signoff/match.limits.toml $(ECO_DESIGN_ENTRIES:%=designs/match.json:%)

# One corner per session, or every view gets the slow clock-to-output. The
# abstract obstructs every layer that the block uses, so the TopMetal2
# obstruction is then cut back around the supply stubs.
define match_abstract_commands
for corner in slow fast typ; do \
  $(MATCH_ORFS) do-generate_abstract CORNERS=$$corner || exit 1; \
done
$(PYTHON) flow/match/stub_obstruction.py $(MATCH_RESULTS)/katun_match.lef
endef

match-abstract: match-eco
	$(call stage_script,match_abstract_commands)
	$(STAGE) $@ --after $^ --script $(STAGES)/$@.sh --inputs $(MATCH_INPUTS) flow/match/stub_obstruction.py

# Chip, with the matcher as a macro
CHIP_INPUTS = flow/chip/config.mk flow/common/wire_rc.tcl sdc/chip_flow.sdc sdc/chip_func_clocks.sdc \
  sdc/chip_func_muxes.sdc sdc/chip_margins.sdc sdc/chip_func_ports.sdc sdc/chip_crossings.sdc

define chip_synth_commands
$(CHIP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
$(PYTHON) scripts/floorplan.py chip --netlist $(CHIP_RESULTS)/1_2_yosys.v \
  --match-netlist $(MATCH_RESULTS)/1_2_yosys.v --match-lef $(MATCH_RESULTS)/katun_match.lef \
  --out build/flow/chip
endef

chip-synth: match-abstract
	$(call stage_script,chip_synth_commands)
	$(STAGE) $@ --after $^ --script $(STAGES)/$@.sh --inputs $(CHIP_INPUTS) 'rtl/*.sv' \
	  flow/chip/synth_canonicalize.tcl scripts/floorplan.py

chip-floorplan: chip-synth
	$(STAGE) $@ --after $^ --inputs $(CHIP_INPUTS) flow/common/make_tracks.tcl flow/common/fastroute.tcl \
	  flow/common/scan_replace.tcl flow/chip/regions.tcl flow/chip/tapcell.tcl flow/chip/pdn.tcl flow/chip/pad_pins.tcl flow/chip/bank_of.tcl \
	  -- $(CHIP_ORFS) do-floorplan

chip-place: chip-floorplan
	$(STAGE) $@ --after $^ --inputs $(CHIP_INPUTS) flow/chip/post_global_place.tcl flow/common/scan_stitch.tcl \
	  flow/common/supplies.tcl flow/common/place_repair.tcl flow/common/rebuffer_chains.tcl \
	  flow/chip/reset_tree.tcl flow/chip/free_point.tcl -- $(CHIP_ORFS) do-place

chip-cts: chip-place
	$(STAGE) $@ --after $^ --inputs $(CHIP_INPUTS) flow/chip/clock_tree.tcl flow/chip/free_point.tcl flow/chip/bank_of.tcl \
	  flow/common/post_cts.tcl flow/common/rebuffer_chains.tcl flow/chip/clock_balance.tcl \
	  flow/match/clock_fanout.tcl -- $(CHIP_ORFS) do-cts

# Hold repair on the tree's database, one session for each mode and corner:
# mission mode on the flow's constraints, shift on sign-off's own. It edits
# 4_cts.odb in place, so it starts again from the tree's own copy each time.
CHIP_HOLD_SESSIONS = func:slow shift:slow func:fast shift:fast
define chip_hold_commands
cp $(CHIP_RESULTS)/4_1_cts.odb $(CHIP_RESULTS)/4_cts.odb
for session in $(CHIP_HOLD_SESSIONS); do \
  mode=$${session%%:*}; corner=$${session##*:}; \
  sdc=sdc/chip_flow.sdc; [ $$mode = shift ] && sdc=sdc/chip_shift.sdc; \
  RESULTS_DIR=$(CHIP_RESULTS) MATCH_RESULTS=$(MATCH_RESULTS) LAYER_PARASITICS_FILE=flow/common/wire_rc.tcl KATUN_SDC=$$sdc HOLD_MODE=$$mode HOLD_CORNER=$$corner \
    HOLD_SLACK_MARGIN=0.05 openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/chip/hold_repair.tcl \
    > build/orfs/chip/logs/ihp-sg13g2/chip/base/4_2_hold_$${mode}_$$corner.log 2>&1 || exit 1; \
done
endef

chip-hold: chip-cts
	$(call stage_script,chip_hold_commands)
	$(STAGE) $@ --after $^ --script $(STAGES)/$@.sh --inputs $(CHIP_INPUTS) flow/chip/hold_repair.tcl \
	  flow/chip/corner_libs.tcl flow/chip/pad_hold.tcl sdc/chip_shift.sdc

# Detailed routing starts only on a global route without overflow: the stage
# fails on any overflow that the global route or its repairs leave.
define chip_grt_commands
$(CHIP_ORFS) do-5_1_grt
$(PYTHON) scripts/check_global_route.py build/orfs/chip/logs/ihp-sg13g2/chip/base/5_1_grt.log
endef

chip-grt: chip-hold
	$(call stage_script,chip_grt_commands)
	$(STAGE) $@ --after $^ --script $(STAGES)/$@.sh --inputs $(CHIP_INPUTS) flow/chip/global_route.tcl flow/common/global_route.tcl \
	  flow/common/boundary_antennas.tcl flow/common/fastroute.tcl flow/chip/post_global_route.tcl flow/common/supplies.tcl \
	  scripts/check_global_route.py

# ORFS's do-route would run global routing again. Antennas are repaired at
# global route (flow/chip/post_global_route.tcl) and in the ECO's route step,
# not after this detailed route, whose repair reroutes the whole chip.
chip-route: chip-grt
	$(STAGE) $@ --after $^ --inputs $(CHIP_INPUTS) -- $(CHIP_ORFS) SKIP_ANTENNA_REPAIR_POST_DRT=1 do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

define chip_final_commands
$(CHIP_ORFS) do-finish
$(CHIP_ORFS) do-gds
cp $(CHIP_RESULTS)/6_final.odb $(CHIP_RESULTS)/6_final_before_eco.odb
endef

chip-final: chip-route
	$(call stage_script,chip_final_commands)
	$(STAGE) $@ --after $^ --script $(STAGES)/$@.sh --inputs $(CHIP_INPUTS)

# Timing ECO on the routed chip (flow/chip/eco.tcl), in rounds, one session
# a step. Each round extracts the routed chip with sign-off's parasitics
# check and then: the clock tree's branches levelled again on it
# (flow/chip/eco_clock.tcl), sizing against sign-off's slow extraction,
# hold against its fast one in mission mode and then in shift, the detailed
# route of the changed nets, antennas and fill into 6_1_fill.odb, and the
# flow's final report into 6_final.odb, which the next round extracts. In
# run E6 one round left the nets that it rerouted to their estimate, and
# sign-off read 0.87 ns more on them (run C27s); after two rounds (E8) the
# worst endpoints that the second had sized read 0.2 to 0.4 ns less than its
# estimate (C27t). It starts from the routed
# database that chip-final kept, so a stopped ECO starts again from the
# beginning. CHIP_ECO_ROUNDS and CHIP_ECO_STEPS run some rounds or steps
# alone.
CHIP_ECO_SIGNOFF = build/signoff/chip-eco
CHIP_ECO_PARASITICS = $(CHIP_ECO_SIGNOFF)/parasitics
CHIP_ECO_SDC ?= sdc/chip_flow.sdc
CHIP_ECO_SHIFT_SDC ?= sdc/chip_shift.sdc
# After three rounds on C31, sign-off read setup -0.029 ns on one endpoint
# and hold -0.007 ns on one SRAM data input (run C31e), each rerouted in the
# third round; a fourth round repairs them on the third's extraction.
CHIP_ECO_ROUNDS ?= 1 2 3 4
CHIP_ECO_STEPS ?= clock slow fast shift route
CHIP_LOGS = build/orfs/chip/logs/ihp-sg13g2/chip/base
CHIP_REPORTS = build/orfs/chip/reports/ihp-sg13g2/chip/base
define chip_eco_commands
cp $(CHIP_RESULTS)/6_final_before_eco.odb $(CHIP_RESULTS)/6_final.odb
mkdir -p $(CHIP_LOGS) $(CHIP_REPORTS)
for round in $(CHIP_ECO_ROUNDS); do \
  signoff run signoff/chip.toml --only parasitics -j $(FLOW_THREADS) --out $(CHIP_ECO_SIGNOFF) || exit 1; \
  from=6_final; \
  for step in $(CHIP_ECO_STEPS); do \
    RESULTS_DIR=$(CHIP_RESULTS) REPORTS_DIR=$(CHIP_REPORTS) MATCH_RESULTS=$(MATCH_RESULTS) LAYER_PARASITICS_FILE=flow/common/wire_rc.tcl \
      KATUN_SDC=$(CHIP_ECO_SDC) ECO_SHIFT_SDC=$(CHIP_ECO_SHIFT_SDC) ECO_STEP=$$step ECO_FROM=$$from ECO_PARASITICS=$(CHIP_ECO_PARASITICS) \
      KATUN_MATCH_INSERTION_NS=$(TIMING_MATCH_INSERTION_NS) \
      openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/chip/eco.tcl \
      > $(CHIP_LOGS)/6_eco_$${round}_$$step.log 2>&1 || exit 1; \
    from=6_eco_$$step; \
  done; \
  cp $(CHIP_RESULTS)/6_final.sdc $(CHIP_RESULTS)/6_1_fill.sdc; \
  $(CHIP_ORFS) do-6_report || exit 1; \
done
$(CHIP_ORFS) do-gds
endef

chip-eco: chip-final
	$(call stage_script,chip_eco_commands)
	$(STAGE) $@ --after $^ --script $(STAGES)/$@.sh --inputs $(CHIP_INPUTS) flow/chip/eco.tcl flow/chip/eco_clock.tcl flow/chip/eco_detour.tcl flow/chip/corner_libs.tcl \
	  flow/chip/pad_hold.tcl flow/common/fastroute.tcl signoff/chip.toml signoff/chip.limits.toml $(ECO_DESIGN_ENTRIES:%=design.json:%)

# The pins that the ECO's rounds leave over a limit, each behind a cell of its
# own (flow/chip/eco_pins.tcl with the layout's list), then the ECO's route
# step, the final report and the GDS. Each layout needs a list of its own,
# written from its sign-off after the ECO, and the stage fails without one.
# The lists of earlier layouts stay in flow/chip and are not used: C31's
# (eco_pins_c31.tcl) runs at commit 40dcf18 and C34's (eco_pins_c34.tcl) at
# commit 4340cae. The present RTL's layout has none yet.
# The stage starts from the ECO's own result, which it keeps under the ECO
# stage's key the first time, so a changed list never meets the cells of an
# earlier one.
ECO_PINS_LIST ?=
define chip_eco_pins_commands
[ -n "$(ECO_PINS_LIST)" ] || { echo "chip-eco-pins: no pin list for this layout (ECO_PINS_LIST)"; exit 1; }
eco=$(CHIP_RESULTS)/6_final_eco_$$(sed -n 's/.*"key": "\([0-9a-f]\{12\}\).*/\1/p' $(STAGES)/chip-eco.stamp).odb; [ -f $$eco ] || cp $(CHIP_RESULTS)/6_final.odb $$eco; cp $$eco $(CHIP_RESULTS)/6_final.odb
RESULTS_DIR=$(CHIP_RESULTS) MATCH_RESULTS=$(MATCH_RESULTS) ECO_PINS_LIST=$(ECO_PINS_LIST) \
  openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/chip/eco_pins.tcl > $(CHIP_LOGS)/6_eco_pins.log 2>&1
RESULTS_DIR=$(CHIP_RESULTS) REPORTS_DIR=$(CHIP_REPORTS) ECO_STEP=route \
  openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/chip/eco.tcl > $(CHIP_LOGS)/6_eco_pins_route.log 2>&1
cp $(CHIP_RESULTS)/6_final.sdc $(CHIP_RESULTS)/6_1_fill.sdc
$(CHIP_ORFS) do-6_report
$(CHIP_ORFS) do-gds
endef

chip-eco-pins: chip-eco
	$(call stage_script,chip_eco_pins_commands)
	$(STAGE) $@ --after $^ --script $(STAGES)/$@.sh --inputs $(CHIP_INPUTS) flow/chip/eco_pins.tcl $(ECO_PINS_LIST) flow/chip/eco.tcl \
	  flow/chip/corner_libs.tcl flow/common/fastroute.tcl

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

# The global route gate on logs in tests/cases/grt: clean.log must pass and
# every other case must fail
GRT_CASES = tests/cases/grt
.PHONY: check-global-route-cases
check-global-route-cases:
	$(PYTHON) scripts/check_global_route.py $(GRT_CASES)/clean.log
	@for case in $(filter-out %/clean.log,$(wildcard $(GRT_CASES)/*.log)); do \
	  if $(PYTHON) scripts/check_global_route.py $$case; then echo "check-global-route-cases: $$case was accepted"; exit 1; fi; \
	done
	@echo "check-global-route-cases: every bad log refused"

# The flow's wire estimate at global route (5_1_grt.odb, the estimate that
# the last repair used) against sign-off's slow extraction of the routed chip
# before its ECO (6_final_before_eco.odb, extracted here by sign-off's
# parasitics check, since the ECO's own folder holds its last round's), on
# the longest signal nets and on the worst setup path, in mission mode
EVE_OUT = build/figures/estimate_vs_extraction
EVE_RUN ?= this build
.PHONY: estimate-vs-extraction
estimate-vs-extraction:
	rm -rf $(EVE_OUT) && mkdir -p $(EVE_OUT)/results
	ln -s $(abspath $(CHIP_RESULTS))/6_final_before_eco.odb $(EVE_OUT)/results/6_final.odb
	ln -s $(abspath $(CHIP_RESULTS))/1_2_yosys.v $(EVE_OUT)/results/1_2_yosys.v
	signoff run signoff/chip.toml --only parasitics -j $(FLOW_THREADS) -D results=$(EVE_OUT)/results --out $(EVE_OUT)/signoff
	EVE_SOURCE=extraction EVE_ODB=$(CHIP_RESULTS)/6_final_before_eco.odb EVE_SPEF=$(EVE_OUT)/signoff/parasitics/slow_1p08V_125C.spef \
	  EVE_SDC=sdc/chip_flow.sdc EVE_NETS=$(EVE_OUT)/nets.txt EVE_LONGEST=10 EVE_OUT=$(EVE_OUT)/extraction.tsv \
	  MATCH_RESULTS=$(MATCH_RESULTS) openroad -no_init -no_splash -threads 1 -exit scripts/estimate_vs_extraction.tcl \
	  > $(EVE_OUT)/extraction.log 2>&1
	EVE_SOURCE=estimate EVE_ODB=$(CHIP_RESULTS)/5_1_grt.odb \
	  EVE_SDC=sdc/chip_flow.sdc EVE_NETS=$(EVE_OUT)/nets.txt EVE_OUT=$(EVE_OUT)/estimate.tsv \
	  MATCH_RESULTS=$(MATCH_RESULTS) openroad -no_init -no_splash -threads 1 -exit scripts/estimate_vs_extraction.tcl \
	  > $(EVE_OUT)/estimate.log 2>&1
	$(PYTHON) scripts/estimate_vs_extraction.py $(EVE_OUT)/extraction.tsv $(EVE_OUT)/estimate.tsv \
	  --title "Estimate against extraction, $(EVE_RUN)" > $(EVE_OUT)/table.rst
	cat $(EVE_OUT)/table.rst
