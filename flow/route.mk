# Blustery-TCN clock tree, routing and hand-off views

# Repair margins in ps and router settings
SETUP_MARGIN ?= 10
HOLD_MARGIN ?= 10
SRAM_CLOCK_ADVANCE ?= 30
SRAM_CLOCK_REACH ?= 250
ECO_SETUP_REACH ?= 50
ECO_MARGIN ?= 5
LEAF_REACH ?= 60
# The timing ECO moves a leaf buffer farther than this from the centre of its
# registers, since a 36 um leaf wire gave 64.6 ps of clock slew at TT (run 027)
ECO_LEAF_REACH ?= 30
ROUTE_REPAIR_MOVES ?= 400
M2_ADJUSTMENT ?= 0.25
ROUTE_ITERATIONS ?= 64
# No stage reads SIGNOFF_PARASITICS since the ECO times on the fill stage's
# own extraction; it stays in the stage commands only so that the stamps of
# run 016 stay valid, and goes at the next change of ROUTE_ENV.
SIGNOFF_PARASITICS ?= build/signoff/blustery_tcn/parasitics
VIEWS_DIR ?= build/views
VIEW_CORNERS = slow typical fast

ROUTE_COMMON = $(STAGE_COMMON) flow/route_setup.tcl flow/clock_tree.tcl
ROUTE_ENV = $(STAGE_ENV) QT_QPA_PLATFORM=offscreen \
    MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
    SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) SRAM_CLOCK_ADVANCE=$(SRAM_CLOCK_ADVANCE) SRAM_CLOCK_REACH=$(SRAM_CLOCK_REACH) ECO_SETUP_REACH=$(ECO_SETUP_REACH) ECO_MARGIN=$(ECO_MARGIN) LEAF_REACH=$(LEAF_REACH) ROUTE_REPAIR_MOVES=$(ROUTE_REPAIR_MOVES) M2_ADJUSTMENT=$(M2_ADJUSTMENT) \
    ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) SIGNOFF_PARASITICS=$(SIGNOFF_PARASITICS)

# Stream settings: the SRAMs have no layout and stay black boxes
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
GDS_CELLS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Stream the final DEF of a build folder to GDS
stream_gds = klayout -zz -r flow/gds.py -rd design_name=$(DESIGN_NAME) \
    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd in_def=$(1)/6_final.def \
    -rd "lef_files=$(GDS_LEFS)" -rd "gds_files=$(GDS_CELLS)" -rd 'allow_empty=fakeram.*' \
    -rd out_file=$(1)/6_final.gds

.PHONY: cts route final views

# Each stage's time-out is at least 2.5 times its time in run 020 (8 threads),
# given beside it, since a host of the same kind can take twice as long.
# Detailed routing goes on past its time-out while its violation count falls.
cts: place-detail
	@# 125 s
	@STAGE_TIMEOUT=1800 $(RUN_STAGE) 4_1_cts $(FLOW_BUILD)/4_1_cts.odb \
	    $(FLOW_BUILD)/3_4_place_dp.odb flow/cts.tcl $(ROUTE_COMMON) -- \
	    $(ROUTE_ENV) $(OPENROAD) flow/cts.tcl
	@# 211 s
	@STAGE_TIMEOUT=3600 $(RUN_STAGE) 4_2_cts_repair $(FLOW_BUILD)/4_2_cts_repair.odb \
	    $(FLOW_BUILD)/4_1_cts.odb flow/cts_repair.tcl $(ROUTE_COMMON) -- \
	    $(ROUTE_ENV) $(OPENROAD) flow/cts_repair.tcl
	@# 61 s
	@STAGE_TIMEOUT=1800 $(RUN_STAGE) 4_3_shift_hold $(FLOW_BUILD)/4_3_shift_hold.odb \
	    $(FLOW_BUILD)/4_2_cts_repair.odb flow/shift_hold.tcl $(ROUTE_COMMON) -- \
	    $(ROUTE_ENV) $(OPENROAD) flow/shift_hold.tcl
	@grep -h '^figure' $(FLOW_BUILD)/logs/4_1_cts.log $(FLOW_BUILD)/logs/4_2_cts_repair.log $(FLOW_BUILD)/logs/4_3_shift_hold.log

route: cts
	@# 613 s
	@STAGE_TIMEOUT=3600 $(RUN_STAGE) 5_1_global_route $(FLOW_BUILD)/5_1_global_route.odb \
	    $(FLOW_BUILD)/4_3_shift_hold.odb flow/global_route.tcl $(ROUTE_COMMON) -- \
	    $(ROUTE_ENV) $(OPENROAD) flow/global_route.tcl
	@# 5,157 s
	@STAGE_TIMEOUT=14400 STAGE_PROGRESS='Number of violations = [0-9]+' $(RUN_STAGE) 5_2_detail_route $(FLOW_BUILD)/5_2_detail_route.odb \
	    $(FLOW_BUILD)/5_1_global_route.odb flow/detail_route.tcl $(ROUTE_COMMON) -- \
	    $(ROUTE_ENV) $(OPENROAD) flow/detail_route.tcl
	@# 23 s, or a repair round of the router's first passes
	@STAGE_TIMEOUT=5400 $(RUN_STAGE) 5_3_antenna $(FLOW_BUILD)/5_3_antenna.odb \
	    $(FLOW_BUILD)/5_2_detail_route.odb flow/antenna.tcl $(ROUTE_COMMON) -- \
	    $(ROUTE_ENV) $(OPENROAD) flow/antenna.tcl
	@grep -h '^figure' $(FLOW_BUILD)/logs/5_*.log

final: route
	@# 252 s
	@STAGE_TIMEOUT=1800 $(RUN_STAGE) 6_1_fill $(FLOW_BUILD)/6_1_fill.odb \
	    $(FLOW_BUILD)/5_3_antenna.odb flow/fill.tcl $(ROUTE_COMMON) -- \
	    $(ROUTE_ENV) $(OPENROAD) flow/fill.tcl
	@# 1,551 s
	@STAGE_TIMEOUT=7200 $(RUN_STAGE) 6_2_eco $(FLOW_BUILD)/6_2_eco.odb \
	    $(FLOW_BUILD)/6_1_fill.odb flow/eco.tcl flow/port_clock.tcl flow/shift_window.tcl \
	    flow/window_parasitics.tcl flow/net_names.tcl $(ROUTE_COMMON) -- \
	    $(ROUTE_ENV) ECO_LEAF_REACH=$(ECO_LEAF_REACH) $(OPENROAD) flow/eco.tcl
	@# 377 s
	@STAGE_TIMEOUT=3600 $(RUN_STAGE) 6_3_vt_swap $(FLOW_BUILD)/6_3_vt_swap.odb \
	    $(FLOW_BUILD)/6_2_eco.odb flow/vt_swap.tcl $(ROUTE_COMMON) -- \
	    $(ROUTE_ENV) $(OPENROAD) flow/vt_swap.tcl
	@# 164 s
	@STAGE_TIMEOUT=3600 $(RUN_STAGE) 6_final $(FLOW_BUILD)/6_final.odb \
	    $(FLOW_BUILD)/6_3_vt_swap.odb flow/final.tcl $(ROUTE_COMMON) -- \
	    $(ROUTE_ENV) $(OPENROAD) flow/final.tcl
	@# 12 s
	@STAGE_TIMEOUT=1800 $(RUN_STAGE) 6_gds $(FLOW_BUILD)/6_final.gds \
	    $(FLOW_BUILD)/6_final.def flow/gds.py -- $(call stream_gds,$(FLOW_BUILD))
	@grep -h '^figure' $(FLOW_BUILD)/logs/6_*.log

# Liberty of each corner in a session of its own, then the other views
views: final
	@# 46 s a corner
	@for corner in $(VIEW_CORNERS); do \
	    STAGE_TIMEOUT=1800 $(RUN_STAGE) views_$$corner $(VIEWS_DIR)/$(DESIGN_NAME)_$$corner.lib \
	        $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final_$$corner.spef flow/views.tcl $(ROUTE_COMMON) -- \
	        $(ROUTE_ENV) VIEW_CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) flow/views.tcl || exit 1; \
	    cp $(FLOW_BUILD)/6_final_$$corner.spef $(VIEWS_DIR)/$(DESIGN_NAME)_$$corner.spef; \
	done
	@cp $(FLOW_BUILD)/6_final.gds $(VIEWS_DIR)/$(DESIGN_NAME).gds
	@cp $(FLOW_BUILD)/6_final.v $(VIEWS_DIR)/$(DESIGN_NAME).v
	@cp $(FLOW_BUILD)/6_final.sdc $(VIEWS_DIR)/$(DESIGN_NAME).sdc
	@ls -l $(VIEWS_DIR)
