# ============================================================================
# eco.mk : the patched copy of release 1.3's functional change
# ============================================================================
# Included by the Makefile after its flow and check variables. Release 1.2's
# RTL, testbench, model and case files stay as they are; the change lives as
# patches in eco/, which make applies to a copy under build/eco/src. The
# copy's design.json names its own files, relative to the project's root as
# sign-off reads them.

ECO_BUILD   := $(BUILD)/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_DESIGN  := $(ECO_SRC)/design.json
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED  := design.json rtl tb model tests/cases

.PHONY: eco-src eco-synth

# The copy is made afresh each time: it is small, and every later stage
# follows content, not dates.
eco-src:
	test -n "$(ECO_PATCHES)" || { echo "eco-src: no patch in eco/"; exit 1; }
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r design.json rtl tb model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(PYTHON) scripts/eco_design.py $(ECO_SRC)

# The patched copy's bench, mutants and coverage, as the base's bench target
ECO_CONFIG := signoff/$(TOP)_eco.toml

.PHONY: eco-bench
eco-bench: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/$(TOP)_eco.bench -j $(THREADS)

# Synthesis of the patched copy, in a build folder of its own
eco-synth: eco-src
	$(MAKE) --no-print-directory synth DESIGN=$(ECO_DESIGN) BUILD=$(ECO_BUILD)

include make/eco_layout.mk
include make/eco_checks.mk
