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
# Rebuilds the layout to GDS and the hand-off views, then runs the sign-off command and our own scripts on the final
# database. It takes hours, so CI runs only its function checks and the flow to placement. Each sign-off writes its
# figures to runs/signoff.csv, which is committed after a run that moved them. The sign-off command compares a
# release run's figures with the record and refuses --release beside --record (SIGNOFF ERROR), so the release bars
# are a run of their own after the recorded one: 'make release'.
SIGNOFF_THREADS ?= 8
SIGNOFF_FLAGS ?= --record
signoff: final views $(KIT_FILES)
	status=0; \
	signoff run signoff/tlde.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) --out build/signoff/tlde || status=1; \
	$(MAKE) clock-report CLOCK_DB=$(FLOW_BUILD)/6_final.odb CLOCK_SPEF=build/signoff/tlde/parasitics/slow_1p08V_125C.spef || status=1; \
	CHECK_DB=$(FLOW_BUILD)/6_final.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl || status=1; \
	scripts/scan_shift_sim.sh $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/scan_chains.txt || status=1; \
	$(MAKE) four-state || status=1; \
	exit $$status

# Release bars on the databases that make signoff built and recorded
release: $(KIT_FILES)
	signoff run signoff/tlde.toml --release -j $(SIGNOFF_THREADS) --out build/release/tlde
