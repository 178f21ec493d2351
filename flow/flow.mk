# Blustery-TCN implementation flow

include flow/config.mk
include flow/stages.mk

FLOW_BUILD ?= build/flow

# Pass the thread count by environment, so that it never reruns a stage
export FLOW_THREADS ?= 8
export NUM_CORES = $(FLOW_THREADS)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

RUN_STAGE = FLOW_BUILD=$(FLOW_BUILD) flow/run_stage.sh
STAGE_ENV = env FLOW_BUILD=$(FLOW_BUILD) PLATFORM_DIR=$(PLATFORM_DIR)
OPENROAD = openroad -no_init -no_splash -exit
STAGE_COMMON = flow/stage_setup.tcl flow/blustery_tcn_func.sdc flow/blustery_tcn_shift.sdc

# Synthesis through ORFS on the slow corner. DFFHQx4 is barred so that flops
# map to DFFHQN, which has a scan twin. The platform overwrites
# DONT_USE_CELLS, so the list goes on the command line.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_BUILD)/orfs \
    "DONT_USE_CELLS=$(SYNTH_DONT_USE)"
ORFS_RESULTS = $(FLOW_BUILD)/orfs/results/asap7/blustery_tcn

.PHONY: synth synth-units floorplan place-global place-detail place flow-ci check-floorplan stage-test

# Time-outs and progress watch of the stage runner
stage-test:
	flow/run_stage_test.sh

# Synthesize through ORFS, then read the netlist into a database of our own
synth:
	@$(RUN_STAGE) 1_synth $(FLOW_BUILD)/1_synth.odb \
	    $(VERILOG_FILES) flow/config.mk flow/blustery_tcn_func.sdc flow/synth_database.tcl flow/stage_setup.tcl -- \
	    sh -c '$(ORFS_MAKE) clean_synth && $(ORFS_MAKE) $(CURDIR)/$(ORFS_RESULTS)/base/1_2_yosys.v \
	        && $(STAGE_ENV) NETLIST=$(ORFS_RESULTS)/base/1_2_yosys.v $(OPENROAD) flow/synth_database.tcl'

# Count cells per unit in a hierarchical synthesis kept apart from the flat one
synth-units:
	@mkdir -p $(FLOW_BUILD)/units
	@$(RUN_STAGE) 1_units $(FLOW_BUILD)/synth_cells.txt \
	    $(VERILOG_FILES) flow/config.mk flow/synth_database.tcl flow/stage_setup.tcl -- \
	    sh -c '$(ORFS_MAKE) FLOW_VARIANT=units SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 clean_synth \
	        && $(ORFS_MAKE) FLOW_VARIANT=units SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 \
	            $(CURDIR)/$(ORFS_RESULTS)/units/1_2_yosys.v \
	        && $(STAGE_ENV) FLOW_BUILD=$(FLOW_BUILD)/units CELL_TABLE=$(FLOW_BUILD)/synth_cells.txt \
	            NETLIST=$(ORFS_RESULTS)/units/1_2_yosys.v $(OPENROAD) flow/synth_database.tcl'
	@cat $(FLOW_BUILD)/synth_cells.txt

floorplan: synth
	@$(RUN_STAGE) 2_1_floorplan $(FLOW_BUILD)/2_1_floorplan.odb \
	    $(FLOW_BUILD)/1_synth.odb flow/floorplan.tcl $(STAGE_COMMON) -- \
	    $(STAGE_ENV) CORE_WIDTH=$(CORE_WIDTH) CORE_HEIGHT=$(CORE_HEIGHT) \
	    CORE_MARGIN=$(CORE_MARGIN) $(OPENROAD) flow/floorplan.tcl
	@$(RUN_STAGE) 2_2_macros $(FLOW_BUILD)/2_2_macros.odb \
	    $(FLOW_BUILD)/2_1_floorplan.odb flow/macros.tcl $(STAGE_COMMON) -- \
	    $(STAGE_ENV) MACRO_HALO=$(MACRO_HALO) ROW_MIN_WIDTH=$(ROW_MIN_WIDTH) \
	    SRAM_CENTRE_GAP=$(SRAM_CENTRE_GAP) SRAM_STACK_GAP=$(SRAM_STACK_GAP) $(OPENROAD) flow/macros.tcl
	@$(RUN_STAGE) 2_3_pins $(FLOW_BUILD)/2_3_pins.odb \
	    $(FLOW_BUILD)/2_2_macros.odb flow/pins.tcl $(STAGE_COMMON) -- \
	    $(STAGE_ENV) $(OPENROAD) flow/pins.tcl
	@$(RUN_STAGE) 2_4_taps $(FLOW_BUILD)/2_4_taps.odb \
	    $(FLOW_BUILD)/2_3_pins.odb flow/taps.tcl $(STAGE_COMMON) -- \
	    $(STAGE_ENV) MACRO_HALO=$(MACRO_HALO) ROW_MIN_WIDTH=$(ROW_MIN_WIDTH) $(OPENROAD) flow/taps.tcl
	@$(RUN_STAGE) 2_5_power_grid $(FLOW_BUILD)/2_5_power_grid.odb \
	    $(FLOW_BUILD)/2_4_taps.odb flow/power_grid.tcl $(STAGE_COMMON) -- \
	    $(STAGE_ENV) MACRO_HALO=$(MACRO_HALO) $(OPENROAD) flow/power_grid.tcl
	@$(RUN_STAGE) 2_6_scan $(FLOW_BUILD)/2_6_scan.odb \
	    $(FLOW_BUILD)/2_5_power_grid.odb flow/scan_insert.tcl flow/scan_common.tcl $(STAGE_COMMON) -- \
	    $(STAGE_ENV) $(OPENROAD) flow/scan_insert.tcl

place-global: floorplan
	@$(RUN_STAGE) 3_1_global_place $(FLOW_BUILD)/3_1_global_place.odb \
	    $(FLOW_BUILD)/2_6_scan.odb flow/global_place.tcl $(STAGE_COMMON) -- \
	    $(STAGE_ENV) PLACE_DENSITY=$(PLACE_DENSITY) $(OPENROAD) flow/global_place.tcl
	@$(RUN_STAGE) 3_2_scan_chains $(FLOW_BUILD)/3_2_scan_chains.odb \
	    $(FLOW_BUILD)/3_1_global_place.odb flow/scan_stitch.tcl flow/scan_common.tcl $(STAGE_COMMON) -- \
	    $(STAGE_ENV) SCAN_CHAINS=$(SCAN_CHAINS) $(OPENROAD) flow/scan_stitch.tcl
	@$(RUN_STAGE) 3_3_place_gp $(FLOW_BUILD)/3_3_place_gp.odb \
	    $(FLOW_BUILD)/3_2_scan_chains.odb flow/repair_design.tcl $(STAGE_COMMON) -- \
	    $(STAGE_ENV) $(OPENROAD) flow/repair_design.tcl

place-detail: place-global
	@$(RUN_STAGE) 3_4_place_dp $(FLOW_BUILD)/3_4_place_dp.odb \
	    $(FLOW_BUILD)/3_3_place_gp.odb flow/detail_place.tcl $(STAGE_COMMON) -- \
	    $(STAGE_ENV) $(OPENROAD) flow/detail_place.tcl

place: place-detail
	@for mode in func shift; do \
	    $(RUN_STAGE) 3_5_timing_$$mode $(FLOW_BUILD)/reports/3_4_place_dp_$$mode.txt \
	        $(FLOW_BUILD)/3_4_place_dp.odb flow/report_timing.tcl $(STAGE_COMMON) -- \
	        $(STAGE_ENV) TIMING_MODE=$$mode STAGE_DATABASE=$(FLOW_BUILD)/3_4_place_dp.odb \
	        $(OPENROAD) flow/report_timing.tcl || exit 1; \
	    cat $(FLOW_BUILD)/reports/3_4_place_dp_$$mode.txt; \
	done

# Checks of the globally placed block that CI runs on every landing
flow-ci: place-global
	@echo "[flow-ci] constraints, macros and supplies"
	@for mode in func shift; do \
	    $(STAGE_ENV) CHECK_MODE=$$mode STAGE_DATABASE=$(FLOW_BUILD)/3_3_place_gp.odb \
	        $(OPENROAD) flow/ci_checks.tcl > $(FLOW_BUILD)/logs/ci_checks_$$mode.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|flow checks)' $(FLOW_BUILD)/logs/ci_checks_$$mode.log; \
	    [ $$status -eq 0 ] || { echo "[flow-ci] $$mode failed, see $(FLOW_BUILD)/logs/ci_checks_$$mode.log"; exit 1; }; \
	done

CHECK_DATABASE ?= $(FLOW_BUILD)/3_4_place_dp.odb

check-floorplan: place-detail
	@echo "[check-floorplan] floorplan and scan targets of $(CHECK_DATABASE)"
	@$(STAGE_ENV) STAGE_DATABASE=$(CHECK_DATABASE) FLOORPLAN_DATABASE=$(FLOW_BUILD)/2_1_floorplan.odb \
	    CORE_UTILIZATION=$(CORE_UTILIZATION) CORE_ASPECT=$(CORE_ASPECT) MACRO_HALO=$(MACRO_HALO) \
	    ROW_MIN_WIDTH=$(ROW_MIN_WIDTH) SCAN_CHAINS=$(SCAN_CHAINS) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
	    $(OPENROAD) flow/check_floorplan.tcl
