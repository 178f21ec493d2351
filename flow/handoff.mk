# Blustery-TCN hand-off folder

HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
SIGNOFF_OUT ?= build/signoff/$(DESIGN_NAME)
OWN_ROOT ?= build/own
ECO_TIMING_OUT ?= $(HANDOFF_WORK)/eco_timing
HANDOFF_MODES = func shift
FINAL_SPEF = $(foreach corner,$(VIEW_CORNERS),$(FLOW_BUILD)/6_final_$(corner).spef)

# Release names and the command that writes the folder
HANDOFF_RELEASE ?=
HANDOFF_TARGET ?= handoff
HANDOFF_TITLE = Vt and leakage of Blustery-TCN$(if $(HANDOFF_RELEASE), release $(HANDOFF_RELEASE))

# The report compares the ECO database before the Vt swap with the final
# one. A build without a swap stage sets HANDOFF_SWAP empty, and its report
# covers the final database alone.
HANDOFF_SWAP ?= yes
HANDOFF_VT = $(if $(HANDOFF_SWAP),$(OWN_ROOT)/vt_leakage/6_2_eco.txt) $(OWN_ROOT)/vt_leakage/6_final.txt
HANDOFF_ECO_TIMING = $(if $(HANDOFF_SWAP),$(ECO_TIMING_OUT)/report.json)
HANDOFF_ECO_PARTS = $(if $(HANDOFF_SWAP),--eco-vt $(OWN_ROOT)/vt_leakage/6_2_eco.txt \
    --eco-timing $(ECO_TIMING_OUT)/report.json --eco-seconds $(HANDOFF_WORK)/eco_timing_seconds.txt \
    --eco-names-log $(FLOW_BUILD)/logs/handoff_eco_names.log --eco-named $(FLOW_BUILD)/6_2_eco_named.odb)

# Built files that the folder takes, each as SOURCE:NAME
HANDOFF_VIEWS = $(VIEWS_DIR)/$(DESIGN_NAME).lef \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib)
HANDOFF_BUILT = $(FLOW_BUILD)/6_final.gds:$(DESIGN_NAME).gds \
    $(foreach view,$(HANDOFF_VIEWS),$(view):$(notdir $(view))) \
    $(FLOW_BUILD)/6_final.v:$(DESIGN_NAME).v \
    $(foreach corner,$(VIEW_CORNERS),$(FLOW_BUILD)/6_final_$(corner).spef:$(DESIGN_NAME)_$(corner).spef)
HANDOFF_WRITTEN = $(foreach name,$(HANDOFF_MODES:%=$(DESIGN_NAME)_%.sdc) $(DESIGN_NAME)_vt_leakage.rst, \
    $(HANDOFF_WORK)/$(name):$(name))
HANDOFF_FILES = $(foreach pair,$(HANDOFF_BUILT) $(HANDOFF_WRITTEN),$(lastword $(subst :, ,$(pair))))

.PHONY: handoff handoff-check

# Vt shares and leakage of a database. The figures are kept when only the
# mix misses its limits, so that the report shows the miss.
$(OWN_ROOT)/vt_leakage/%.txt: $(FLOW_BUILD)/%.odb signoff/scripts/vt_leakage.tcl signoff/scripts/table.tcl
	@rm -f $@
	OWN_ROOT=$(OWN_ROOT) tclsh signoff/scripts/vt_leakage.tcl $< || test -f $@

# Name the ECO database's nets as the final stage does
$(FLOW_BUILD)/6_2_eco_named.odb: $(FLOW_BUILD)/6_2_eco.odb flow/eco_names.tcl flow/net_names.tcl flow/stage_setup.tcl
	@$(RUN_STAGE) handoff_eco_names $@ $^ -- $(STAGE_ENV) $(OPENROAD) flow/eco_names.tcl

# Time the ECO database in the terms of the final one, in a sign-off run of
# the timing group alone
$(ECO_TIMING_OUT)/report.json: $(FLOW_BUILD)/6_2_eco_named.odb $(CONFIG) signoff/blustery_tcn.limits.toml \
        design.json $(STAGE_COMMON)
	@mkdir -p $(HANDOFF_WORK)
	@echo "[handoff] timing of the ECO database, log $(HANDOFF_WORK)/eco_timing.log"
	@start=$$(date +%s); \
	$(SIGNOFF) run $(CONFIG) -D flow=$(FLOW_BUILD) -D database=6_2_eco_named --only timing \
	    --out $(ECO_TIMING_OUT) -j $(FLOW_THREADS) > $(HANDOFF_WORK)/eco_timing.log 2>&1; \
	status=$$?; \
	echo "$$(( $$(date +%s) - start )) s on $(FLOW_THREADS) cores" > $(HANDOFF_WORK)/eco_timing_seconds.txt; \
	tail -n 1 $(HANDOFF_WORK)/eco_timing.log; \
	if [ $$status -ne 0 ]; then \
	    cat $(HANDOFF_WORK)/eco_timing.log; \
	    echo "[handoff] the timing run of the ECO database failed"; \
	    rm -f $@; exit 1; \
	fi

# Write each mode's SDC on the final database and read it back alone, then
# write the report, gather the folder and list it
handoff: $(SIGNOFF_OUT)/report.json $(SIGNOFF_OUT)/activity/run.log $(HANDOFF_ECO_TIMING) $(HANDOFF_VT) \
        $(foreach pair,$(HANDOFF_BUILT),$(firstword $(subst :, ,$(pair))))
	@for view in $(HANDOFF_VIEWS); do \
	    [ $$view -nt $(FLOW_BUILD)/6_final.odb ] || { echo "[handoff] $$view is older than the final database"; exit 1; }; \
	done
	@for mode in $(HANDOFF_MODES); do \
	    STAGE_TIMEOUT=1800 $(RUN_STAGE) handoff_sdc_$$mode $(HANDOFF_WORK)/sdc_$$mode.txt \
	        $(FLOW_BUILD)/6_final.odb $(FINAL_SPEF) flow/handoff_sdc.tcl $(ROUTE_COMMON) -- \
	        $(ROUTE_ENV) HANDOFF_STEP=write HANDOFF_MODE=$$mode HANDOFF_SDC=$(HANDOFF_WORK)/$(DESIGN_NAME)_$$mode.sdc \
	        HANDOFF_FIGURES=$(HANDOFF_WORK)/sdc_$$mode.txt $(OPENROAD) flow/handoff_sdc.tcl || exit 1; \
	    STAGE_TIMEOUT=1800 $(RUN_STAGE) handoff_readback_$$mode $(HANDOFF_WORK)/readback_$$mode.txt \
	        $(HANDOFF_WORK)/$(DESIGN_NAME)_$$mode.sdc $(HANDOFF_WORK)/sdc_$$mode.txt \
	        $(FLOW_BUILD)/6_final.odb $(FINAL_SPEF) flow/handoff_sdc.tcl $(ROUTE_COMMON) -- \
	        $(ROUTE_ENV) HANDOFF_STEP=read HANDOFF_MODE=$$mode HANDOFF_SDC=$(HANDOFF_WORK)/$(DESIGN_NAME)_$$mode.sdc \
	        HANDOFF_REFERENCE=$(HANDOFF_WORK)/sdc_$$mode.txt HANDOFF_FIGURES=$(HANDOFF_WORK)/readback_$$mode.txt \
	        $(OPENROAD) flow/handoff_sdc.tcl || exit 1; \
	    grep -h '^\(PASS\|FAIL\)' $(FLOW_BUILD)/logs/handoff_readback_$$mode.log; \
	done
	@commit=$$(git rev-parse HEAD) || exit 1; \
	git diff-index --quiet HEAD -- || commit="$$commit, with uncommitted changes"; \
	echo "$$commit" > $(HANDOFF_WORK)/commit.txt
	@$(PYTHON) signoff/scripts/handoff_report.py --commit "$$(cat $(HANDOFF_WORK)/commit.txt)" \
	    --final-vt $(OWN_ROOT)/vt_leakage/6_final.txt \
	    --signoff $(SIGNOFF_OUT)/report.json --workload-log $(SIGNOFF_OUT)/activity/run.log \
	    --final-database $(FLOW_BUILD)/6_final.odb --final-gds $(FLOW_BUILD)/6_final.gds \
	    --limits signoff/blustery_tcn.limits.toml $(HANDOFF_ECO_PARTS) \
	    --readback $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/readback_$(mode).txt) \
	    --target "make $(HANDOFF_TARGET)" --title "$(HANDOFF_TITLE)" \
	    --report $(HANDOFF_WORK)/$(DESIGN_NAME)_vt_leakage.rst --run-record $(HANDOFF_WORK)/sdc_readback.rst
	@echo "[handoff] gathering $(HANDOFF_DIR)"
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)
	@for pair in $(HANDOFF_BUILT) $(HANDOFF_WRITTEN); do \
	    cp $${pair%%:*} $(HANDOFF_DIR)/$${pair##*:} || exit 1; \
	done
	@verdict=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
	    $(SIGNOFF_OUT)/report.json) || exit 1; \
	( echo "# $(DESIGN_NAME)$(if $(HANDOFF_RELEASE), release $(HANDOFF_RELEASE)) hand-off, written by make $(HANDOFF_TARGET) on $$(date -u '+%Y-%m-%d %H:%M UTC')"; \
	  echo "# commit $$(cat $(HANDOFF_WORK)/commit.txt)"; \
	  echo "# sign-off run $(SIGNOFF_OUT), verdict $$verdict"; \
	  cd $(HANDOFF_DIR) && sha256sum $(sort $(HANDOFF_FILES)) ) > $(HANDOFF_DIR)/SHA256SUMS.tmp || exit 1; \
	mv $(HANDOFF_DIR)/SHA256SUMS.tmp $(HANDOFF_DIR)/SHA256SUMS
	@$(MAKE) --no-print-directory handoff-check

# Hold the folder to its list: the same files, a commit and every checksum
handoff-check:
	@echo "[handoff-check] $(HANDOFF_DIR)"
	@cd $(HANDOFF_DIR) || exit 1; \
	listed=$$(grep -v '^#' SHA256SUMS | awk '{print $$2}') || exit 1; \
	for name in $$(ls -A); do \
	    [ $$name = SHA256SUMS ] || echo "$$listed" | grep -qxF "$$name" \
	        || { echo "[handoff-check] FAIL: $$name is not in the list"; exit 1; }; \
	done; \
	for name in $(HANDOFF_FILES); do \
	    echo "$$listed" | grep -qxF "$$name" || { echo "[handoff-check] FAIL: the list leaves out $$name"; exit 1; }; \
	done; \
	grep -q '^# commit [0-9a-f]\{40\}' SHA256SUMS || { echo "[handoff-check] FAIL: the list names no commit"; exit 1; }; \
	sha256sum --check --strict --quiet SHA256SUMS || { echo "[handoff-check] FAIL: a checksum differs"; exit 1; }; \
	echo "[handoff-check] PASS: $$(echo "$$listed" | wc -l) files match their checksums"
