# Blustery-TCN build

SIGNOFF ?= signoff
# Extra words for the full run, such as --record to write runs/signoff.csv
SIGNOFF_FLAGS ?=
CONFIG := signoff/blustery_tcn.toml
PYTHON ?= python3
THREADS ?= 8

.PHONY: all ci check-lock cases check-cases model-test unit bench mutants early check-floorplan signoff release clean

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

# Diagnosis of detailed routing time
include flow/probe.mk

early: place-global
	$(SIGNOFF) run $(CONFIG) --early build/flow/3_3_place_gp.odb

# Continuous integration: the sources, then the flow through global placement
ci: model-test check-cases stage-test mutants flow-ci early check-floorplan

# Whole sign-off from an empty build folder: the flow, the sign-off run, the
# own checks and the hand-off folder
signoff:
	$(MAKE) final views
	status=0; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

# Release bars on a recorded sign-off run: nothing may be open, and the
# figures must lie within the record of runs/signoff.csv
release:
	$(SIGNOFF) run $(CONFIG) --release --out build/signoff_release

clean:
	rm -rf build/flow build/signoff build/signoff_release build/model build/tb build/own build/own_clip build/views build/handoff build/handoff_work

# Layout pictures, registers coloured by unit
PICTURE_UNITS = u_mac_array u_drain u_sequencer u_window u_weight_store u_tap_gather u_overlap_add u_regport

build/pictures/%.png: build/flow/%.odb flow/layout_picture.tcl
	mkdir -p build/pictures
	FLOW_BUILD=build/flow PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 STAGE_DATABASE=$< PICTURE=$@ \
	    PICTURE_WIDTH=640 PICTURE_UNITS="$(PICTURE_UNITS)" QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_splash -exit flow/layout_picture.tcl
