# Timing checks across both levels, on the routed results

PYTHON ?= python3
STA ?= sta -no_init -no_splash -threads 2
OPENROAD_BATCH ?= openroad -no_init -no_splash -threads 2

TIMING_OUT ?= build/checks/timing

# Before routing, TIMING_STAGE=estimated takes placed databases and their
# placement estimates instead, one SPEF for every corner.
TIMING_STAGE ?= final
TIMING_ESTIMATE_CHIP_ODB ?= build/orfs/chip/results/ihp-sg13g2/chip/base/3_place.odb
TIMING_ESTIMATE_MATCH_ODB ?= build/orfs/match/results/ihp-sg13g2/match/base/4_cts.odb
TIMING_ESTIMATED ?= $(TIMING_OUT)/estimated
ifeq ($(TIMING_STAGE),estimated)
TIMING_CHIP_NETLIST = $(TIMING_ESTIMATED)/chip/netlist.v
TIMING_MATCH_NETLIST = $(TIMING_ESTIMATED)/match/netlist.v
TIMING_CHIP_ODB = $(TIMING_ESTIMATE_CHIP_ODB)
TIMING_MATCH_ODB = $(TIMING_ESTIMATE_MATCH_ODB)
TIMING_CHIP_PARASITICS = $(TIMING_ESTIMATED)/chip/parasitics
TIMING_MATCH_PARASITICS = $(TIMING_ESTIMATED)/match/parasitics
endif

# Routed results of each level. The netlists are written from the final
# databases with their antenna diodes, which the flow's 6_final.v leaves out
# and the extraction keeps (run T8).
TIMING_CHIP_RESULTS ?= build/orfs/chip/results/ihp-sg13g2/chip/base
TIMING_MATCH_RESULTS ?= build/orfs/match/results/ihp-sg13g2/match/base
TIMING_CHIP_ODB ?= $(TIMING_CHIP_RESULTS)/6_final.odb
TIMING_MATCH_ODB ?= $(TIMING_MATCH_RESULTS)/6_final.odb
TIMING_NETLISTS ?= $(TIMING_OUT)/netlists
TIMING_CHIP_NETLIST ?= $(TIMING_NETLISTS)/chip.v
TIMING_MATCH_NETLIST ?= $(TIMING_NETLISTS)/match.v
TIMING_HOLD_DBS ?= chip $(TIMING_CHIP_ODB) match $(TIMING_MATCH_ODB)

# Parasitics extracted by sign-off, one SPEF per corner named after it.
# TIMING_CHIP_SPEF_<corner> or TIMING_MATCH_SPEF_<corner> replaces one, for
# example with the flow's own 6_final.spef.
TIMING_CHIP_PARASITICS ?= build/signoff/chip/parasitics
TIMING_MATCH_PARASITICS ?= build/signoff/match/parasitics
chip_spef = $(or $(TIMING_CHIP_SPEF_$(1)),$(TIMING_CHIP_PARASITICS)/$(1).spef)
match_spef = $(or $(TIMING_MATCH_SPEF_$(1)),$(TIMING_MATCH_PARASITICS)/$(1).spef)
TIMING_MATCH_INSTANCE ?= u_core/u_match
TIMING_TOP ?= katun_chip

# Modes and corners
TIMING_MODES ?= func shift
TIMING_SDC_func ?= sdc/chip_func.sdc
TIMING_SDC_shift ?= sdc/chip_shift.sdc
TIMING_CORNERS ?= slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

TIMING_CELL_LIB ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib
TIMING_IO_LIB ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
TIMING_SRAM_LIB ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
TIMING_LIBS_slow_1p08V_125C ?= $(TIMING_CELL_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(TIMING_IO_LIB)/sg13g2_io_slow_1p08V_3p0V_125C.lib $(TIMING_SRAM_LIB)_slow_1p08V_125C.lib
TIMING_LIBS_typ_1p20V_25C ?= $(TIMING_CELL_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(TIMING_IO_LIB)/sg13g2_io_typ_1p2V_3p3V_25C.lib $(TIMING_SRAM_LIB)_typ_1p20V_25C.lib
TIMING_LIBS_fast_1p32V_m40C ?= $(TIMING_CELL_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(TIMING_IO_LIB)/sg13g2_io_fast_1p32V_3p6V_m40C.lib $(TIMING_SRAM_LIB)_fast_1p32V_m55C.lib

# Timing views of the matcher, for the chip timed as sign-off times it
TIMING_COMPARE_VIEWS ?= 1
TIMING_MATCH_LIB_slow_1p08V_125C ?= $(TIMING_MATCH_RESULTS)/katun_match_slow.lib
TIMING_MATCH_LIB_typ_1p20V_25C ?= $(TIMING_MATCH_RESULTS)/katun_match_typ.lib
TIMING_MATCH_LIB_fast_1p32V_m40C ?= $(TIMING_MATCH_RESULTS)/katun_match_fast.lib

# The specification's clock and hold-buffer limits
CLOCK_INSERTION_MAX_NS ?= 3.5
CLOCK_SKEW_MAX_NS ?= 0.6
HOLD_AREA_MAX_PCT ?= 8
# Instances that repair_timing -hold inserts, and the delay cells that the
# chip's hold sessions and ECO put ahead of output pads, named by session
HOLD_NAME_PATTERN ?= ^hold([0-9]+|_pad_(slow|fast|eco)_[0-9]+)$$

.PHONY: timing-checks timing-flat timing-clock timing-hold timing-slew timing-estimate timing-cases

timing-checks:
	@failed=0; \
	for check in timing-flat timing-clock timing-hold timing-slew; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed=1; \
	done; \
	[ $$failed -eq 0 ]

# One session per mode and corner: several corners loaded together mix a
# generated clock's latency. A session that fails leaves no table, and the
# judge then fails on it.
timing_session = TIMING_OUT=$(3) TIMING_LIBS="$(TIMING_LIBS_$(2))" \
  TIMING_NETLISTS="$(TIMING_CHIP_NETLIST) $(TIMING_MATCH_NETLIST)" TIMING_TOP=$(TIMING_TOP) \
  TIMING_SPEF=$(call chip_spef,$(2)) \
  TIMING_BLOCK_SPEF=$(if $(TIMING_MATCH_INSTANCE),$(call match_spef,$(2))) \
  TIMING_BLOCK_PATH=$(TIMING_MATCH_INSTANCE) TIMING_SDC="$(TIMING_SDC_$(1))" \
  TIMING_CLOCK_ROOT=clk TIMING_FORWARDED="gnt_clk cfg_clk"

# The same session with the matcher as its Liberty view
views_session = TIMING_OUT=$(3) TIMING_LIBS="$(TIMING_LIBS_$(2)) $(TIMING_MATCH_LIB_$(2))" \
  TIMING_NETLISTS="$(TIMING_CHIP_NETLIST)" TIMING_TOP=$(TIMING_TOP) \
  TIMING_SPEF=$(call chip_spef,$(2)) TIMING_BLOCK_SPEF= TIMING_BLOCK_PATH= \
  TIMING_SDC="$(TIMING_SDC_$(1))"

write_netlist = mkdir -p $(@D) && \
  NETLIST_ODB=$< NETLIST_OUT=$@.partial $(OPENROAD_BATCH) -exit scripts/timing_netlist.tcl > $@.log 2>&1 \
  && mv $@.partial $@ || { tail -3 $@.log; exit 1; }

$(TIMING_NETLISTS)/chip.v: $(TIMING_CHIP_ODB)
	$(write_netlist)

$(TIMING_NETLISTS)/match.v: $(TIMING_MATCH_ODB)
	$(write_netlist)

timing_netlists = $(TIMING_CHIP_NETLIST) $(TIMING_MATCH_NETLIST)

timing-flat: $(timing_netlists)
	@rm -rf $(TIMING_OUT)/flat $(TIMING_OUT)/views
	@$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS), \
	  mkdir -p $(TIMING_OUT)/flat/$(mode)/$(corner); \
	  echo "flat timing: $(mode) $(corner)"; \
	  $(call timing_session,$(mode),$(corner),$(TIMING_OUT)/flat/$(mode)/$(corner)) \
	    $(STA) -exit scripts/flat_timing.tcl > $(TIMING_OUT)/flat/$(mode)/$(corner)/sta.log 2>&1 \
	    || tail -3 $(TIMING_OUT)/flat/$(mode)/$(corner)/sta.log;))
	@$(if $(filter 1,$(TIMING_COMPARE_VIEWS)),$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS), \
	  mkdir -p $(TIMING_OUT)/views/$(mode)/$(corner); \
	  echo "chip by the matcher's views: $(mode) $(corner)"; \
	  $(call views_session,$(mode),$(corner),$(TIMING_OUT)/views/$(mode)/$(corner)) \
	    $(STA) -exit scripts/flat_timing.tcl > $(TIMING_OUT)/views/$(mode)/$(corner)/sta.log 2>&1 \
	    || tail -3 $(TIMING_OUT)/views/$(mode)/$(corner)/sta.log;)),true)
	$(PYTHON) scripts/timing_check.py flat --dir $(TIMING_OUT)/flat --modes $(TIMING_MODES) \
	  --corners $(TIMING_CORNERS) --block "$(TIMING_MATCH_INSTANCE)" \
	  $(if $(filter 1,$(TIMING_COMPARE_VIEWS)),--views $(TIMING_OUT)/views)

# Insertion and skew from the clk pin in every mode. The matcher's insertion
# in flat timing is held to the figure that the tree was balanced on.
TIMING_MATCH_INSERTION_NS ?= $(shell sed -n 's/^export KATUN_MATCH_INSERTION_NS *= *//p' flow/chip/config.mk)
TIMING_MATCH_INSERTION_TOLERANCE_NS ?= 0.02
TIMING_MATCH_INSERTION_CORNER ?= slow_1p08V_125C

timing-clock: $(timing_netlists)
	@rm -rf $(TIMING_OUT)/clock
	@$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS), \
	  mkdir -p $(TIMING_OUT)/clock/$(mode)/$(corner); \
	  echo "clock insertion: $(mode) $(corner)"; \
	  $(call timing_session,$(mode),$(corner),$(TIMING_OUT)/clock/$(mode)/$(corner)) \
	    $(STA) -exit scripts/clock_insertion.tcl > $(TIMING_OUT)/clock/$(mode)/$(corner)/sta.log 2>&1 \
	    || tail -3 $(TIMING_OUT)/clock/$(mode)/$(corner)/sta.log;))
	$(PYTHON) scripts/timing_check.py clock --dir $(TIMING_OUT)/clock --modes $(TIMING_MODES) --corners $(TIMING_CORNERS) \
	  --block "$(TIMING_MATCH_INSTANCE)" --max-insertion $(CLOCK_INSERTION_MAX_NS) --max-skew $(CLOCK_SKEW_MAX_NS) \
	  $(if $(TIMING_MATCH_INSTANCE),--block-insertion "$(TIMING_MATCH_INSERTION_NS)" \
	    --block-corner $(TIMING_MATCH_INSERTION_CORNER) --block-tolerance $(TIMING_MATCH_INSERTION_TOLERANCE_NS))

timing-hold:
	@rm -rf $(TIMING_OUT)/hold; mkdir -p $(TIMING_OUT)/hold
	HOLD_OUT=$(TIMING_OUT)/hold HOLD_NAME_PATTERN='$(HOLD_NAME_PATTERN)' HOLD_ODBS="$(TIMING_HOLD_DBS)" \
	  $(OPENROAD_BATCH) -exit scripts/hold_buffers.tcl > $(TIMING_OUT)/hold/openroad.log 2>&1 \
	  || tail -3 $(TIMING_OUT)/hold/openroad.log
	$(PYTHON) scripts/timing_check.py hold --dir $(TIMING_OUT)/hold \
	  --levels $(filter-out %.odb,$(TIMING_HOLD_DBS)) --max-percent $(HOLD_AREA_MAX_PCT)

# Measured only where an SDC limits the slew on clock paths
timing-slew: $(timing_netlists)
	@rm -rf $(TIMING_OUT)/slew
	@limit=$$($(PYTHON) scripts/timing_check.py slew --find $(foreach mode,$(TIMING_MODES),$(TIMING_SDC_$(mode)))); \
	status=$$?; \
	if [ $$status -eq 3 ]; then exit 0; fi; \
	if [ $$status -ne 0 ]; then echo "FAIL clock-path slew: $$limit"; exit 1; fi; \
	$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS), \
	  mkdir -p $(TIMING_OUT)/slew/$(mode)/$(corner); \
	  echo "clock-path slew: $(mode) $(corner)"; \
	  $(call timing_session,$(mode),$(corner),$(TIMING_OUT)/slew/$(mode)/$(corner)) CLOCK_SLEW_LIMIT_NS=$$limit \
	    $(STA) -exit scripts/clock_slew.tcl > $(TIMING_OUT)/slew/$(mode)/$(corner)/sta.log 2>&1 \
	    || tail -3 $(TIMING_OUT)/slew/$(mode)/$(corner)/sta.log;)) \
	$(PYTHON) scripts/timing_check.py slew --dir $(TIMING_OUT)/slew --modes $(TIMING_MODES) \
	  --corners $(TIMING_CORNERS) --limit $$limit

timing-estimate:
	@for level in chip match; do \
	  case $$level in chip) odb=$(TIMING_ESTIMATE_CHIP_ODB);; match) odb=$(TIMING_ESTIMATE_MATCH_ODB);; esac; \
	  mkdir -p $(TIMING_ESTIMATED)/$$level/parasitics; \
	  echo "estimated views: $$level from $$odb"; \
	  VIEW_ODB=$$odb VIEW_OUT=$(TIMING_ESTIMATED)/$$level VIEW_LIBS="$(TIMING_LIBS_slow_1p08V_125C)" \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	    $(OPENROAD_BATCH) -exit scripts/estimated_views.tcl > $(TIMING_ESTIMATED)/$$level.log 2>&1 \
	    || { tail -3 $(TIMING_ESTIMATED)/$$level.log; exit 1; }; \
	  for corner in $(TIMING_CORNERS); do \
	    ln -sf ../estimated.spef $(TIMING_ESTIMATED)/$$level/parasitics/$$corner.spef; \
	  done; \
	done

# Failure cases: each check must fail on the small design in tests/cases/timing
TIMING_CASES = $(TIMING_OUT)/cases
timing_case = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) TIMING_OUT=$(TIMING_CASES)/$(1) \
  TIMING_STAGE=final TIMING_COMPARE_VIEWS=0 TIMING_CHIP_NETLIST=tests/cases/timing/tiny.v TIMING_MATCH_NETLIST= TIMING_TOP=tiny \
  TIMING_MATCH_INSTANCE= TIMING_CHIP_PARASITICS=$(TIMING_CASES)/parasitics \
  TIMING_HOLD_DBS="tiny $(TIMING_CASES)/tiny.odb" \
  TIMING_MODES=func TIMING_SDC_func=tests/cases/timing/tiny.sdc TIMING_CORNERS=slow_1p08V_125C

timing-cases:
	@rm -rf $(TIMING_CASES); mkdir -p $(TIMING_CASES)/parasitics
	CASE_OUT=$(TIMING_CASES) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  $(OPENROAD_BATCH) -exit tests/cases/timing/tiny_db.tcl > $(TIMING_CASES)/tiny_db.log 2>&1
	ln -s ../tiny.spef $(TIMING_CASES)/parasitics/slow_1p08V_125C.spef
	@failed=0; \
	for check in flat clock hold slew; do \
	  if $(call timing_case,$$check) timing-$$check > $(TIMING_CASES)/$$check.log 2>&1; then \
	    echo "FAIL timing-cases: timing-$$check passed on its failure case"; failed=1; \
	  elif grep -q "^FAIL" $(TIMING_CASES)/$$check.log; then \
	    echo "seen to fail: timing-$$check"; grep -A3 "^FAIL" $(TIMING_CASES)/$$check.log | sed 's/^/  /'; \
	  else \
	    echo "FAIL timing-cases: timing-$$check stopped without a verdict"; failed=1; \
	  fi; \
	done; \
	if $(call timing_case,missing) TIMING_CHIP_PARASITICS=$(TIMING_CASES)/none timing-flat \
	    > $(TIMING_CASES)/missing.log 2>&1; then \
	  echo "FAIL timing-cases: timing-flat passed without parasitics"; failed=1; \
	else \
	  echo "seen to fail: timing-flat without parasitics"; grep "^FAIL" $(TIMING_CASES)/missing.log | sed 's/^/  /'; \
	fi; \
	sed 's/ hold2 (/ renamed_hold (/' tests/cases/timing/tiny.v > $(TIMING_CASES)/renamed.v; \
	$(call timing_case,renamed) TIMING_CHIP_NETLIST=$(TIMING_CASES)/renamed.v timing-flat > $(TIMING_CASES)/renamed.log 2>&1; \
	if grep -q "SPEF names not in the netlist" $(TIMING_CASES)/renamed.log; then \
	  echo "seen to fail: timing-flat on a netlist without a cell of its SPEF"; \
	  grep "SPEF names\|loaded nets" $(TIMING_CASES)/renamed.log | sed 's/^/  /'; \
	else \
	  echo "FAIL timing-cases: timing-flat read a SPEF with a cell that its netlist lacks"; failed=1; \
	fi; \
	[ $$failed -eq 0 ] && echo "PASS timing-cases: every check failed on its bad input"

# Logic depth of the voter alone: synthesis as the chip's (area mapping at the
# clock period) with the slow library and no wires. VOTER_DEPTH_REF takes the
# RTL from a commit instead of the checkout.
VOTER_DEPTH_OUT ?= build/checks/voter_depth
VOTER_DEPTH_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
VOTER_DEPTH_FILES := voter voter_op_port voter_popcount

.PHONY: voter-depth

voter-depth:
	mkdir -p $(VOTER_DEPTH_OUT)/rtl
	for name in $(VOTER_DEPTH_FILES); do \
	  if [ -n "$(VOTER_DEPTH_REF)" ]; then \
	    git show $(VOTER_DEPTH_REF):rtl/$$name.sv > $(VOTER_DEPTH_OUT)/rtl/$$name.sv || exit 1; \
	  else \
	    cp rtl/$$name.sv $(VOTER_DEPTH_OUT)/rtl/; \
	  fi; \
	done
	printf 'set_driving_cell sg13g2_buf_4\nset_load 0.01\n' > $(VOTER_DEPTH_OUT)/abc.constr
	yosys -q -l $(VOTER_DEPTH_OUT)/synth.log -p "read_slang $(foreach name,$(VOTER_DEPTH_FILES),$(VOTER_DEPTH_OUT)/rtl/$(name).sv) --top voter; \
	  synth -top voter -flatten; dfflibmap -liberty $(VOTER_DEPTH_LIB); \
	  abc -script $(FLOW_HOME)/scripts/abc_area.script -liberty $(VOTER_DEPTH_LIB) -constr $(VOTER_DEPTH_OUT)/abc.constr -D 7272; \
	  opt_clean; stat -liberty $(VOTER_DEPTH_LIB); write_verilog -noattr $(VOTER_DEPTH_OUT)/voter.v"
	KATUN_LIB=$(VOTER_DEPTH_LIB) KATUN_NETLIST=$(VOTER_DEPTH_OUT)/voter.v \
	  $(STA) -exit scripts/voter_depth.tcl > $(VOTER_DEPTH_OUT)/depth.txt 2>&1
	@sed -n '/^register/,/^pending to pending/p' $(VOTER_DEPTH_OUT)/depth.txt
	@grep -m1 'Chip area' $(VOTER_DEPTH_OUT)/synth.log
