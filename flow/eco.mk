# Blustery-TCN release 1.1: the clipping counter as an ECO on release 1.0

ECO_CONFIG := signoff/blustery_tcn_clip.toml
ECO_SRC := build/eco/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
ECO_BASE := $(wildcard rtl/*.v tb/*.sv model/*.py tests/cases/*/*.hex tests/cases/README.rst)

.PHONY: eco-src eco-bench eco-mutants eco-synth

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
