# Blustery-TCN release 1.1: the clipping counter as an ECO on release 1.0

# Release 1.1 is now a layout run of its own RTL, so the Makefile no longer
# includes this file. It and the ECO's scripts and patches run at commit
# f720f1f, where 'make eco-final' applies them to release 1.0's database.

ECO_CONFIG := signoff/blustery_tcn_clip.toml
ECO_SRC := build/eco/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
ECO_BASE := $(wildcard rtl/*.v tb/*.sv model/*.py tests/cases/*/*.hex tests/cases/README.rst)

.PHONY: eco-src eco-bench eco-mutants eco-synth eco-early eco-own-checks

# Apply the patches to a copy of the sources and write its test cases
eco-src: $(ECO_SRC)/patches.sha256

$(ECO_SRC)/patches.sha256: $(ECO_PATCHES) $(ECO_BASE)
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb model tests $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    echo "[eco-src] applying $$patch"; \
	    patch --quiet --no-backup-if-mismatch -p1 -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@echo "[eco-src] writing the test cases of the patched model"
	@cd $(ECO_SRC) && $(PYTHON) model/gen_cases.py --out tests/cases > gen_cases.log || { cat gen_cases.log; exit 1; }
	@sha256sum $(ECO_PATCHES) > $@

# Sign-off groups on the patched sources
eco-bench: eco-src
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/blustery_tcn_clip_bench

eco-mutants: eco-src
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/blustery_tcn_clip_mutants

# Synthesize the patched RTL, as release 1.0 is synthesized
ECO_FLOW := build/eco/flow

eco-synth: eco-src
	@$(MAKE) --no-print-directory synth FLOW_BUILD=$(ECO_FLOW) \
	    VERILOG_FILES="$(addprefix $(CURDIR)/$(ECO_SRC)/,$(RTL_LIST))"

# Constraints of release 1.1 on its synthesized netlist
eco-early: eco-synth
	$(SIGNOFF) run $(ECO_CONFIG) --early $(ECO_FLOW)/1_synth.v

# Own checks of the ECO's final database, apart from release 1.0's
ECO_OWN_ROOT ?= build/own_clip

eco-own-checks:
	@$(MAKE) --no-print-directory own-checks FLOW_BUILD=$(ECO_FLOW) OWN_ROOT=$(ECO_OWN_ROOT) \
	    OWN_DESIGN=eco/design.json OWN_VT_DATABASES=$(ECO_FLOW)/6_final.odb

# ECO stages on the release 1.0 final database, in a build folder of their own
ECO_RUN_STAGE = FLOW_BUILD=$(ECO_FLOW) flow/run_stage.sh
ECO_PAD_SITES ?= 4
ECO_FILL ?= 0.6
ECO_CHANNEL ?= 25
# New cells move at most ECO_SPOT_ROWS rows and ECO_SPOT_UM um off the M2
# wires of release 1.0 nets (place_off_m2 in flow/eco_wires.tcl)
ECO_SPOT_ROWS ?= 5
ECO_SPOT_UM ?= 6
ECO_ENV = $(ROUTE_ENV) FLOW_BUILD=$(ECO_FLOW) FLOW_HOME=$(FLOW_HOME) ECO_PAD_SITES=$(ECO_PAD_SITES) ECO_FILL=$(ECO_FILL) ECO_CHANNEL=$(ECO_CHANNEL) \
    ECO_SPOT_ROWS=$(ECO_SPOT_ROWS) ECO_SPOT_UM=$(ECO_SPOT_UM)
ECO_VIEWS ?= build/eco/views

.PHONY: eco-place eco-final eco-views

# Map the patch logic to cells
$(ECO_FLOW)/clip_patch_cells.v: eco/clip_patch.v flow/clip_patch.ys.tcl
	@$(ECO_RUN_STAGE) 7_0_clip_patch $@ $^ -- \
	    $(ECO_ENV) PATCH_NETLIST=$@ yosys -c flow/clip_patch.ys.tcl

# Add the cells, stitch the chains, route globally, then repair setup by Vt
eco-place: final eco-synth $(ECO_FLOW)/clip_patch_cells.v
	@# 5 min
	@STAGE_TIMEOUT=1800 $(ECO_RUN_STAGE) 7_1_clip_cells $(ECO_FLOW)/7_1_clip_cells.odb \
	    $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/scan_chains.txt $(ECO_FLOW)/clip_patch_cells.v \
	    flow/clip_cells.tcl flow/eco_wires.tcl $(ROUTE_COMMON) -- \
	    $(ECO_ENV) START_DATABASE=$(FLOW_BUILD)/6_final.odb START_CHAINS=$(FLOW_BUILD)/scan_chains.txt \
	    PATCH_NETLIST=$(ECO_FLOW)/clip_patch_cells.v $(OPENROAD) flow/clip_cells.tcl
	@# 2 min
	@STAGE_TIMEOUT=1800 $(ECO_RUN_STAGE) 7_2_clip_vt $(ECO_FLOW)/7_2_clip_vt.odb \
	    $(ECO_FLOW)/7_1_clip_cells.odb flow/clip_repair.tcl $(ROUTE_COMMON) -- \
	    $(ECO_ENV) REPAIR_STAGE=7_2_clip_vt REPAIR_INPUT=7_1_clip_cells REPAIR_TARGET=$(ECO_MARGIN) \
	    REPAIR_PARASITICS=global_routing REPAIR_REFERENCE=$(ECO_FLOW)/reports/7_1_clip_cells_moved_endpoints.txt \
	    $(OPENROAD) flow/clip_repair.tcl
	@grep -h '^figure' $(ECO_FLOW)/logs/7_1_clip_cells.log $(ECO_FLOW)/logs/7_2_clip_vt.log

# Route the ECO's nets with the release 1.0 nets whose wires lie over the new
# cells, and after each round move the new cells at the violations left and
# route their nets and the named ones again; repair setup on the
# extraction, then write the final views
ECO_ROUTE_ITERATIONS ?= 8
# After a round, the new cells within ECO_NUDGE_REACH um of a violation move
# at most ECO_NUDGE_ROWS rows and ECO_NUDGE_UM um to their best other spot
ECO_NUDGE_REACH ?= 0.5
ECO_NUDGE_ROWS ?= 2
ECO_NUDGE_UM ?= 3

# On a slow host the route's first round took 95 min in run 025's trial and
# 98 min in run 026, each with one restart after DRT-1231, and a later round
# 35 min (run 026); four rounds fit the time-out, which past its end still
# lets a falling count go on
eco-final: eco-place
	@# 1 to 3 h
	@STAGE_TIMEOUT=14400 STAGE_PROGRESS='Number of violations = [0-9]+' $(ECO_RUN_STAGE) 7_3_clip_route \
	    $(ECO_FLOW)/7_3_clip_route.odb $(ECO_FLOW)/7_2_clip_vt.odb \
	    flow/clip_route.tcl flow/eco_wires.tcl $(ROUTE_COMMON) -- \
	    $(ECO_ENV) ROUTE_INPUT=$(ECO_FLOW)/7_2_clip_vt.odb \
	    ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) ECO_NUDGE_REACH=$(ECO_NUDGE_REACH) \
	    ECO_NUDGE_ROWS=$(ECO_NUDGE_ROWS) ECO_NUDGE_UM=$(ECO_NUDGE_UM) $(OPENROAD) flow/clip_route.tcl
	@STAGE_TIMEOUT=1800 $(ECO_RUN_STAGE) 7_4_clip_vt $(ECO_FLOW)/6_3_vt_swap.odb \
	    $(ECO_FLOW)/7_3_clip_route.odb flow/clip_repair.tcl $(ROUTE_COMMON) -- \
	    $(ECO_ENV) REPAIR_STAGE=7_4_clip_vt REPAIR_INPUT=7_3_clip_route REPAIR_TARGET=$(ECO_MARGIN) \
	    REPAIR_PARASITICS=extracted REPAIR_SAVE=6_3_vt_swap $(OPENROAD) flow/clip_repair.tcl
	@STAGE_TIMEOUT=3600 $(ECO_RUN_STAGE) 6_final $(ECO_FLOW)/6_final.odb \
	    $(ECO_FLOW)/6_3_vt_swap.odb flow/final.tcl $(ROUTE_COMMON) -- \
	    $(ECO_ENV) $(OPENROAD) flow/final.tcl
	@STAGE_TIMEOUT=1800 $(ECO_RUN_STAGE) 6_gds $(ECO_FLOW)/6_final.gds \
	    $(ECO_FLOW)/6_final.def flow/gds.py -- $(call stream_gds,$(ECO_FLOW))
	@grep -h '^figure' $(ECO_FLOW)/logs/7_3_clip_route.log $(ECO_FLOW)/logs/7_4_clip_vt.log $(ECO_FLOW)/logs/6_final.log

# Liberty of each corner in a session of its own, then the other views
eco-views: eco-final
	@for corner in $(VIEW_CORNERS); do \
	    STAGE_TIMEOUT=1800 $(ECO_RUN_STAGE) views_$$corner $(ECO_VIEWS)/$(DESIGN_NAME)_$$corner.lib \
	        $(ECO_FLOW)/6_final.odb $(ECO_FLOW)/6_final_$$corner.spef flow/views.tcl $(ROUTE_COMMON) -- \
	        $(ECO_ENV) VIEW_CORNER=$$corner VIEWS_DIR=$(ECO_VIEWS) $(OPENROAD) flow/views.tcl || exit 1; \
	done

# Release 1.1 hand-off folder, gathered by release 1.0's recipe from the
# ECO's build. Its final database is also the one that holds the Vt mix, so
# the report has no swap to compare.
ECO_HANDOFF_DIR ?= build/handoff_1_1
ECO_HANDOFF_WORK ?= build/eco/handoff_work
ECO_SIGNOFF_OUT ?= build/signoff/blustery_tcn-clip
ECO_HANDOFF = FLOW_BUILD=$(ECO_FLOW) VIEWS_DIR=$(ECO_VIEWS) OWN_ROOT=$(ECO_OWN_ROOT) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) \
    HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_WORK=$(ECO_HANDOFF_WORK) HANDOFF_SWAP= HANDOFF_RELEASE=1.1 \
    HANDOFF_TARGET=eco-handoff

.PHONY: eco-handoff eco-handoff-check

eco-handoff:
	@$(MAKE) --no-print-directory handoff $(ECO_HANDOFF)

eco-handoff-check:
	@$(MAKE) --no-print-directory handoff-check $(ECO_HANDOFF)

# Layout picture of the ECO's final database with the added cells marked
ECO_MARK = u_control.clip_* u_control.u_clip_gate* clip_*

build/pictures/clip_final.png: $(ECO_FLOW)/6_final.odb flow/layout_picture.tcl
	mkdir -p build/pictures
	FLOW_BUILD=$(ECO_FLOW) PLATFORM_DIR=$(PLATFORM_DIR) STAGE_DATABASE=$< PICTURE=$@ \
	    PICTURE_WIDTH=640 PICTURE_UNITS="" PICTURE_MARK="$(ECO_MARK)" QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_splash -exit flow/layout_picture.tcl

# Diagnosis: the release 1.0 nets whose wires short or crowd a shape of the
# ECO's new cells, found by a design rule check of the placed ECO database
# (3 min, 31 GB in run 023). The route frees a wider set by itself (every
# wire on M1 to M3 over a new cell), so eco-final no longer runs this.
.PHONY: eco-overlaps
eco-overlaps:
	@STAGE_TIMEOUT=1800 $(ECO_RUN_STAGE) clip_overlaps $(ECO_FLOW)/reports/clip_overlaps_nets.txt \
	    $(ECO_FLOW)/7_2_clip_vt.odb flow/clip_overlaps.tcl $(ROUTE_COMMON) -- \
	    $(ECO_ENV) OVERLAP_INPUT=7_2_clip_vt $(OPENROAD) flow/clip_overlaps.tcl
	@grep -h '^figure' $(ECO_FLOW)/logs/clip_overlaps.log
