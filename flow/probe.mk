# Diagnosis of detailed routing time (runs/021)

PROBE_BUILD ?= build/probe
PAD_SITES ?= 1
PROBE_SOURCE ?= $(FLOW_BUILD)
DIE_UM = 201.744 250.560

.PHONY: route-probe padding-probe

# The router's first pass on the global route, mapped against cell density
route-probe:
	@mkdir -p $(PROBE_BUILD)/first_pass
	@STAGE_TIMEOUT=7200 FLOW_BUILD=$(PROBE_BUILD) flow/run_stage.sh route_probe \
	    $(PROBE_BUILD)/first_pass/cells.tsv $(PROBE_SOURCE)/5_1_global_route.odb flow/route_probe.tcl -- \
	    $(ROUTE_ENV) PROBE_DATABASE=$(PROBE_SOURCE)/5_1_global_route.odb PROBE_OUT=$(PROBE_BUILD)/first_pass \
	    $(OPENROAD) flow/route_probe.tcl
	$(PYTHON) flow/route_density.py --violations $(PROBE_BUILD)/first_pass/iteration0_drc.rpt \
	    --cells $(PROBE_BUILD)/first_pass/cells.tsv --bin 5 --width $(word 1,$(DIE_UM)) \
	    --height $(word 2,$(DIE_UM)) --picture $(PROBE_BUILD)/first_pass/violations.png

# Detailed placement with PAD_SITES of padding on each side of every cell,
# then the tree and the global route of the flow, in a folder of their own
padding-probe:
	@mkdir -p $(PROBE_BUILD)/padded
	@cp $(PROBE_SOURCE)/3_3_place_gp.odb $(PROBE_BUILD)/padded/
	@cp $(PROBE_SOURCE)/scan_chains.txt $(PROBE_BUILD)/padded/
	@for stage in 3_4_place_dp:padding_probe 4_1_cts:cts 4_2_cts_repair:cts_repair 4_3_shift_hold:shift_hold \
	        5_1_global_route:global_route; do \
	    name=$${stage%%:*}; script=flow/$${stage##*:}.tcl; \
	    STAGE_TIMEOUT=3600 FLOW_BUILD=$(PROBE_BUILD)/padded flow/run_stage.sh $$name \
	        $(PROBE_BUILD)/padded/$$name.odb $$script $(ROUTE_COMMON) -- \
	        $(ROUTE_ENV) FLOW_BUILD=$(PROBE_BUILD)/padded PAD_SITES=$(PAD_SITES) $(OPENROAD) $$script || exit 1; \
	done
	@grep -h '^figure' $(PROBE_BUILD)/padded/logs/5_1_global_route.log

# The global route again with PROBE_M2 as M2's capacity margin, in a folder
# of its own, for route-probe to take as PROBE_SOURCE
PROBE_M2 ?= 0.45

.PHONY: m2-probe
m2-probe:
	@mkdir -p $(PROBE_BUILD)/m2
	@cp $(PROBE_SOURCE)/4_3_shift_hold.odb $(PROBE_BUILD)/m2/
	@STAGE_TIMEOUT=3600 FLOW_BUILD=$(PROBE_BUILD)/m2 flow/run_stage.sh 5_1_global_route \
	    $(PROBE_BUILD)/m2/5_1_global_route.odb $(PROBE_BUILD)/m2/4_3_shift_hold.odb flow/global_route.tcl $(ROUTE_COMMON) -- \
	    $(ROUTE_ENV) FLOW_BUILD=$(PROBE_BUILD)/m2 M2_ADJUSTMENT=$(PROBE_M2) $(OPENROAD) flow/global_route.tcl
	@grep -h '^figure' $(PROBE_BUILD)/m2/logs/5_1_global_route.log
