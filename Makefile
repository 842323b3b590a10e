# tlde: model, simulation, implementation, sign-off and hand-off views
SHELL := /bin/bash
PYTHON ?= /usr/bin/python3
export PYTHON

include model/model.mk
include tests/unit/transform.mk tests/unit/front.mk tests/unit/lists.mk tests/unit/control.mk
include tb/bench.mk
include tests/four_state/four_state.mk
include flow/flow.mk

.PHONY: ci units function early check-floorplan signoff

ci:
	scripts/ci_steps.sh

units: unit-transform unit-front unit-lists unit-control

function:
	signoff run signoff/tlde.toml --only lock,design,bench,gatesim,coverage,mutants --out build/signoff_function
