# Release 1.3 sources: a copy of release 1.1's with the patches in eco/ applied
PYTHON ?= python3

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tests.patch eco/bench.patch
ECO_COPIED := $(shell git ls-files rtl tb tests model) scripts/gen_twiddle.py scripts/gen_mode_constants.py
ECO_SOURCE_INPUTS := $(ECO_COPIED) design.json $(ECO_PATCHES) eco/source.mk eco/check_cases.py

# IDs that the regenerated cases may differ in, at PEAK_DEPTH 8
ECO_ID_OLD := 544C0108
ECO_ID_NEW := 544C0208

.PHONY: eco-source eco-cases eco-units eco-unit-transform eco-unit-front eco-unit-lists eco-unit-control \
	eco-model-test eco-bench eco-always

eco-source: $(ECO_DIR)/source.done

# Content stamp
# As for the flow's stages, the copy is made again only when the hash of its inputs changes.
$(ECO_DIR)/source.hash: eco-always
	@mkdir -p $(@D)
	@sha256sum $(ECO_SOURCE_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco source inputs changed"; fi

# The copy is built aside and moved in place only once every patch has applied without fuzz and the
# regenerated cases have passed their comparison, so a failed step leaves no copy behind.
$(ECO_DIR)/source.done: $(ECO_DIR)/source.hash
	rm -rf $(ECO_SRC) $(ECO_SRC).new $@
	mkdir -p $(ECO_SRC).new
	cp --parents -t $(ECO_SRC).new $(ECO_COPIED)
	for patch in $(ECO_PATCHES); do \
		patch -d $(ECO_SRC).new -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $$patch \
			|| { echo "eco-source: $$patch does not apply"; exit 1; }; \
	done

	# Cases from the patched model
	cd $(ECO_SRC).new && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) tests/gen_cases.py > $(abspath $(ECO_DIR))/gen_cases.log
	$(PYTHON) eco/check_cases.py tests/cases $(ECO_SRC).new/tests/cases --old $(ECO_ID_OLD) --new $(ECO_ID_NEW)

	# Design description of the copy, paths from the project root
	$(PYTHON) -c 'import json, sys; \
		design = json.load(open("design.json")); \
		prefix = sys.argv[1] + "/"; \
		design["files"] = [prefix + name for name in design["files"]]; \
		design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
		design["bench"]["data"] = [prefix + name for name in design["bench"]["data"]]; \
		design["model"] = prefix + design["model"]; \
		json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO_SRC) $(ECO_SRC).new/design.json

	# The unit benches name their folders under build/ from their working directory, which is the copy
	ln -s .. $(ECO_SRC).new/build

	mv $(ECO_SRC).new $(ECO_SRC)
	touch $@

eco-cases: eco-source
	$(PYTHON) eco/check_cases.py tests/cases $(ECO_SRC)/tests/cases --old $(ECO_ID_OLD) --new $(ECO_ID_NEW)

# Unit and model tests
# Each unit's own make file runs inside the copy, so that its paths name the patched files. The copy's build/
# links back to build/eco/, so each unit writes to its usual folder there.
ECO_UNIT = $(MAKE) --no-print-directory -C $(ECO_SRC) -f tests/unit/$(1).mk unit-$(1) PYTHON=$(PYTHON)

eco-units: eco-unit-transform eco-unit-front eco-unit-lists eco-unit-control eco-model-test

eco-unit-transform: eco-source
	$(call ECO_UNIT,transform)

eco-unit-front: eco-source
	$(call ECO_UNIT,front)

eco-unit-lists: eco-source
	$(call ECO_UNIT,lists)

eco-unit-control: eco-source
	$(call ECO_UNIT,control)

eco-model-test: eco-source
	mkdir -p $(ECO_DIR)/model_test
	set -o pipefail; cd $(ECO_SRC) && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider \
		--rootdir=. tests/model 2>&1 | tee build/model_test/pytest.log

# Top-level testbench
# The patched bench runs from the project root on the copy's RTL, with the runs of the copy's design description.
eco-bench: eco-source
	$(MAKE) --no-print-directory -f tb/bench.mk bench BENCH_DIR=$(ECO_DIR)/bench BENCH_DESIGN=$(ECO_SRC)/design.json \
		BENCH_FILES=$(ECO_SRC)/tb/tlde_tb.sv PYTHON=$(PYTHON)
