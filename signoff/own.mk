# Project checks beside sign-off

FLOW_BUILD ?= build/flow
OWN_SCRIPTS := signoff/scripts

# Inputs, from the flow's build
OWN_SCAN_NETLIST ?= $(if $(wildcard $(FLOW_BUILD)/6_final.v),$(FLOW_BUILD)/6_final.v,$(FLOW_BUILD)/3_4_place_dp.odb)
OWN_SCAN_CHAINS ?= $(FLOW_BUILD)/scan_chains.txt
OWN_SYNTH_NETLIST ?= $(FLOW_BUILD)/1_synth.v
OWN_VT_DATABASES ?= $(FLOW_BUILD)/6_2_eco.odb $(FLOW_BUILD)/6_final.odb
OWN_CLOCK_DATABASE ?= $(FLOW_BUILD)/6_final.odb

.PHONY: own-checks scan-shift four-state vt-leakage clock-report scan-hops

scan-shift:
	tclsh $(OWN_SCRIPTS)/scan_shift.tcl $(OWN_SCAN_NETLIST) $(OWN_SCAN_CHAINS)

four-state:
	tclsh $(OWN_SCRIPTS)/four_state.tcl $(OWN_SYNTH_NETLIST)

vt-leakage:
	@status=0; \
	for database in $(OWN_VT_DATABASES); do \
	    tclsh $(OWN_SCRIPTS)/vt_leakage.tcl $$database || status=1; \
	done; \
	exit $$status

clock-report:
	tclsh $(OWN_SCRIPTS)/clock_report.tcl $(OWN_CLOCK_DATABASE)

# Hold buffers on the scan chains, by what each hop's flops share
scan-hops:
	tclsh $(OWN_SCRIPTS)/scan_hops.tcl $(OWN_CLOCK_DATABASE)

# Worst paths and global route congestion of the signed-off layout, into runs/RUN
WORST_PATHS_SIGNOFF ?= build/signoff/blustery_tcn

.PHONY: worst-paths
worst-paths:
	@test -n "$(RUN)" || { echo "worst-paths: name the run folder, as in make worst-paths RUN=018"; exit 1; }
	python3 $(OWN_SCRIPTS)/worst_paths.py --run $(RUN) --out runs/$(RUN) \
	    --flow $(FLOW_BUILD) --signoff $(WORST_PATHS_SIGNOFF)

# Run every check, then fail if any of them failed
own-checks:
	@failed=""; \
	for check in scan-shift four-state vt-leakage clock-report; do \
	    echo "[own-checks] $$check"; \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "[own-checks] FAIL:$$failed"; exit 1; fi; \
	echo "[own-checks] PASS"
