# tlde: model, simulation, implementation, sign-off and hand-off views
SHELL := /bin/bash
PYTHON ?= /usr/bin/python3
export PYTHON

include model/model.mk
include tests/unit/transform.mk tests/unit/front.mk tests/unit/lists.mk tests/unit/control.mk
include tb/bench.mk
include tests/four_state/four_state.mk
include flow/flow.mk
include flow/views.mk
include eco/source.mk
include flow/eco.mk

.PHONY: ci units function early check-floorplan signoff release

ci:
	scripts/ci_steps.sh

units: unit-transform unit-front unit-lists unit-control

function: $(KIT_FILES)
	signoff run signoff/tlde.toml --only lock,design,bench,gatesim,coverage,mutants --out build/signoff_function

# Whole sign-off
# Rebuilds release 1.1's layout to GDS, applies the release 1.3 ECO to it, and runs the sign-off command on both
# final databases side by side, each at SIGNOFF_THREADS. While they run, it builds both sets of hand-off views and
# runs the patched copy's unit and model tests, which the sign-off command does not read; then it runs our own
# scripts on both databases. It takes hours, so CI runs only the function checks and the flow to placement. Each
# sign-off writes its figures to runs/signoff.csv, which is committed after a run that moved them. The sign-off
# command compares a release run's figures with the record and refuses --release beside --record (SIGNOFF ERROR), so
# the release bars are a run of their own after the recorded one: 'make release'.
SIGNOFF_THREADS ?= 7
SIGNOFF_FLAGS ?= --record
ECO_DB = $(ECO_BUILD)/6_final.odb
signoff: final eco eco-synth $(KIT_FILES)
	mkdir -p build/signoff
	status=0; \
	signoff run signoff/tlde.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) --out build/signoff/tlde \
	    > build/signoff/tlde.log 2>&1 & release_1_1=$$!; \
	signoff run signoff/tlde_eco.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) --out build/signoff/tlde_eco \
	    > build/signoff/tlde_eco.log 2>&1 & eco_release=$$!; \
	$(MAKE) --no-print-directory views > build/signoff/views.log 2>&1 || { status=1; echo "make views failed"; }; \
	$(MAKE) --no-print-directory eco-units > build/signoff/eco_units.log 2>&1 || { status=1; echo "make eco-units failed"; }; \
	wait $$release_1_1 || status=1; \
	wait $$eco_release || status=1; \
	cat build/signoff/views.log build/signoff/eco_units.log build/signoff/tlde.log build/signoff/tlde_eco.log; \
	$(MAKE) clock-report CLOCK_DB=$(FLOW_BUILD)/6_final.odb CLOCK_SPEF=build/signoff/tlde/parasitics/slow_1p08V_125C.spef || status=1; \
	CHECK_DB=$(FLOW_BUILD)/6_final.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl || status=1; \
	scripts/scan_shift_sim.sh $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/scan_chains.txt || status=1; \
	$(MAKE) four-state || status=1; \
	$(MAKE) clock-report CLOCK_DB=$(ECO_DB) CLOCK_SPEF=build/signoff/tlde_eco/parasitics/slow_1p08V_125C.spef \
	    CLOCK_LOG=$(ECO_BUILD)/reports/clock_report.log || status=1; \
	CHECK_DB=$(ECO_DB) CHECK_ECO_CHANGES=$(ECO_BUILD)/reports/eco_changes.txt openroad -no_init -no_splash -exit \
	    scripts/check_floorplan.tcl || status=1; \
	SCAN_SIM_DIR=$(ECO_BUILD)/scan_sim scripts/scan_shift_sim.sh $(ECO_DB) $(FLOW_BUILD)/scan_chains.txt || status=1; \
	$(MAKE) four-state FOUR_STATE_RTL_DIR=$(ECO_SRC)/rtl FOUR_STATE_DIR=$(ECO_DIR)/four_state || status=1; \
	exit $$status

# Release bars on the databases that make signoff built and recorded, both configurations side by side
release: $(KIT_FILES)
	mkdir -p build/release
	status=0; \
	signoff run signoff/tlde.toml --release -j $(SIGNOFF_THREADS) --out build/release/tlde \
	    > build/release/tlde.log 2>&1 & release_1_1=$$!; \
	signoff run signoff/tlde_eco.toml --release -j $(SIGNOFF_THREADS) --out build/release/tlde_eco \
	    > build/release/tlde_eco.log 2>&1 & eco_release=$$!; \
	wait $$release_1_1 || status=1; \
	wait $$eco_release || status=1; \
	cat build/release/tlde.log build/release/tlde_eco.log; \
	exit $$status
