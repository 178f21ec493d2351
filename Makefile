# Blustery-TCN build

SIGNOFF ?= signoff
# Extra words for the full run, such as --record to write runs/signoff.csv
SIGNOFF_FLAGS ?=
CONFIG := signoff/blustery_tcn.toml
PYTHON ?= python3
THREADS ?= 8

.PHONY: all ci check-lock cases check-cases model-test unit bench mutants early check-floorplan signoff signoff-base signoff-clip release release-base release-clip clean eco-views-done

all: bench place

# Reference model and test cases
model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

check-cases:
	$(PYTHON) model/gen_cases.py --check

# Unit benches of single modules
unit:
	$(MAKE) -f tb/unit/unit.mk

# Sign-off groups on the sources
check-lock:
	$(SIGNOFF) run $(CONFIG) --only lock

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants

# Physical flow
include flow/flow.mk
include flow/route.mk

# Own checks of what sign-off does not measure
include signoff/own.mk

# Hand-off folder with the Vt and leakage report
include flow/handoff.mk

# Release 1.1, an ECO on the release 1.0 database
include flow/eco.mk

# Diagnosis of detailed routing time
include flow/probe.mk

early: place-global
	$(SIGNOFF) run $(CONFIG) --early build/flow/3_3_place_gp.odb

# Continuous integration: sources of both levels, then the flow through
# global placement
ci: model-test check-cases stage-test mutants eco-bench flow-ci early eco-early check-floorplan

# Whole sign-off of both levels: release 1.0's flow, then its sign-off, own
# checks and hand-off beside the release 1.1 ECO stages, then release 1.1's
signoff:
	$(MAKE) final views
	status=0; \
	rm -f build/eco/views.done; \
	$(MAKE) -k -j2 signoff-base eco-views-done || status=1; \
	if [ -f build/eco/views.done ]; then \
	    $(MAKE) signoff-clip || status=1; \
	else \
	    echo "[signoff] the release 1.1 ECO stages failed, so blustery_tcn-clip is not signed off"; \
	    status=1; \
	fi; \
	exit $$status

# Marks that the ECO stages ended, so that a failed ECO route is not run again
# by signoff-clip
eco-views-done: eco-views
	touch build/eco/views.done

signoff-base:
	status=0; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

signoff-clip: eco-views
	status=0; \
	$(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) eco-own-checks || status=1; \
	$(MAKE) eco-handoff || status=1; \
	exit $$status

# Release bars of both levels on a recorded sign-off run: nothing may be
# open, and the figures must lie within the record of runs/signoff.csv
release:
	$(MAKE) -k -j2 release-base release-clip

release-base:
	$(SIGNOFF) run $(CONFIG) --release --out build/signoff_release

release-clip:
	$(SIGNOFF) run $(ECO_CONFIG) --release --out build/signoff_release_clip

clean:
	rm -rf build/flow build/signoff build/signoff_release build/signoff_release_clip build/model build/tb build/own build/own_clip build/views build/handoff build/handoff_work build/handoff_1_1 build/eco

# Layout pictures, registers coloured by unit
PICTURE_UNITS = u_mac_array u_drain u_sequencer u_window u_weight_store u_tap_gather u_overlap_add u_regport

build/pictures/%.png: build/flow/%.odb flow/layout_picture.tcl
	mkdir -p build/pictures
	FLOW_BUILD=build/flow PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 STAGE_DATABASE=$< PICTURE=$@ \
	    PICTURE_WIDTH=640 PICTURE_UNITS="$(PICTURE_UNITS)" QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_splash -exit flow/layout_picture.tcl
