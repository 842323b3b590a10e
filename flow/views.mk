# Hand-off views of tlde for chip integration, built from a routed database
VIEWS_DB ?= $(FLOW_BUILD)/6_final.odb
VIEWS_GDS ?= $(FLOW_BUILD)/6_final.gds
VIEWS_BUILD ?= $(TLDE_ROOT)/build/views
VIEWS_RCX ?= $(KIT_DIR)/IHP_rcx_patterns.rules
VIEWS_SOURCES = $(TLDE_ROOT)/signoff/power_sources.toml
SHIFT_SDC = $(TLDE_ROOT)/constraints/tlde_shift.sdc

VIEWS_CORNERS = slow typ fast
VIEWS_LIBS_slow = $(SLOW_LIB_FILES)
VIEWS_LIBS_typ = $(LIB_FILES)
VIEWS_LIBS_fast = $(FAST_LIB_FILES)

VIEWS_ENV = cd $(TLDE_ROOT) && env VIEWS_DB=$(abspath $(VIEWS_DB)) VIEWS_BUILD=$(VIEWS_BUILD)
VIEWS_THREADS ?= 2
VIEWS_OPENROAD = openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS = tlde.lef tlde.v tlde_power.v pins.txt tlde.sdc tlde_shift.sdc tlde.gds \
        $(foreach corner,$(VIEWS_CORNERS),tlde_$(corner).spef tlde_$(corner).lib)

.PHONY: views views-abstract views-spef views-models views-sdc views-gds views-check-wrong-corner views-check-sdc-source FORCE

views: $(VIEWS_BUILD)/check.log $(if $(VIEWS_ONE_SET),,views-eco)
views-abstract: $(VIEWS_BUILD)/tlde.lef
views-spef: $(VIEWS_BUILD)/tlde_slow.spef
views-models: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BUILD)/tlde_$(corner).lib)
views-sdc: $(VIEWS_BUILD)/check_sdc_func.log $(VIEWS_BUILD)/check_sdc_shift.log
views-gds: $(VIEWS_BUILD)/tlde.gds

# Content stamps, as for the flow stages
$(VIEWS_BUILD)/%.hash: FORCE
	@mkdir -p $(@D)
	@sha256sum $(VIEWS_INPUTS_$*) | sed 's|$(TLDE_ROOT)/||' | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "views $* inputs changed"; fi

VIEWS_INPUTS_abstract = $(VIEWS_DB) $(TLDE_ROOT)/flow/views.tcl
VIEWS_INPUTS_spef = $(VIEWS_DB) $(TLDE_ROOT)/flow/views_spef.tcl $(VIEWS_RCX)
VIEWS_SDC_INPUTS = $(VIEWS_DB) $(VIEWS_BUILD)/tlde_slow.spef $(addprefix $(TLDE_ROOT)/flow/,views_sdc.tcl views_ports.tcl)
VIEWS_INPUTS_sdc_func = $(VIEWS_SDC_INPUTS) $(FUNC_SDC)
VIEWS_INPUTS_sdc_shift = $(VIEWS_SDC_INPUTS) $(SHIFT_SDC)
VIEWS_INPUTS_gds = $(VIEWS_GDS)
VIEWS_MODEL_INPUTS = $(VIEWS_DB) $(VIEWS_BUILD)/tlde_model.sdc $(TLDE_ROOT)/flow/views_model.tcl
VIEWS_INPUTS_model_slow = $(VIEWS_MODEL_INPUTS) $(VIEWS_BUILD)/tlde_slow.spef $(VIEWS_LIBS_slow)
VIEWS_INPUTS_model_typ = $(VIEWS_MODEL_INPUTS) $(VIEWS_BUILD)/tlde_typ.spef $(VIEWS_LIBS_typ)
VIEWS_INPUTS_model_fast = $(VIEWS_MODEL_INPUTS) $(VIEWS_BUILD)/tlde_fast.spef $(VIEWS_LIBS_fast)

$(VIEWS_BUILD)/abstract.hash: $(VIEWS_DB)
$(VIEWS_BUILD)/spef.hash: $(VIEWS_DB) $(VIEWS_RCX)
$(VIEWS_BUILD)/gds.hash: $(VIEWS_GDS)
$(VIEWS_BUILD)/sdc_func.hash $(VIEWS_BUILD)/sdc_shift.hash: $(VIEWS_DB) $(VIEWS_BUILD)/tlde_slow.spef
$(VIEWS_BUILD)/model_slow.hash $(VIEWS_BUILD)/model_typ.hash $(VIEWS_BUILD)/model_fast.hash: \
    $(VIEWS_DB) $(VIEWS_BUILD)/tlde_slow.spef $(VIEWS_BUILD)/tlde_model.sdc

# Abstract LEF, netlists with and without supplies, pin list
$(VIEWS_BUILD)/tlde.v $(VIEWS_BUILD)/tlde_power.v $(VIEWS_BUILD)/pins.txt: $(VIEWS_BUILD)/tlde.lef
$(VIEWS_BUILD)/tlde.lef: $(VIEWS_BUILD)/abstract.hash
	$(VIEWS_ENV) $(VIEWS_OPENROAD) -log $(VIEWS_BUILD)/abstract.log flow/views.tcl

# Parasitics, one extraction and a SPEF for each corner, refused on a database without detailed routing
$(VIEWS_BUILD)/tlde_typ.spef $(VIEWS_BUILD)/tlde_fast.spef: $(VIEWS_BUILD)/tlde_slow.spef
$(VIEWS_BUILD)/tlde_slow.spef: $(VIEWS_BUILD)/spef.hash
	$(VIEWS_ENV) VIEWS_RCX=$(abspath $(VIEWS_RCX)) $(VIEWS_OPENROAD) -log $(VIEWS_BUILD)/spef.log flow/views_spef.tcl

# Constraints
# Each mode's SDC is written in a session that reads constraints/ with the sign-off command's helper, at the slow
# corner, and gets the helper's reference registers as literal pins. The timing models are written from a copy
# without the input drivers and output loads, and checked against one that keeps the loads.
VIEWS_SDC_WRITE = $(VIEWS_ENV) VIEWS_LIBS="$(VIEWS_LIBS_slow)" VIEWS_SPEF=$(VIEWS_BUILD)/tlde_slow.spef \
    VIEWS_SOURCE_SDC=$(1) VIEWS_TARGET=$(2) $(VIEWS_OPENROAD) -log $(3) flow/views_sdc.tcl

$(VIEWS_BUILD)/tlde.slacks: $(VIEWS_BUILD)/tlde.sdc
$(VIEWS_BUILD)/tlde.sdc: $(VIEWS_BUILD)/sdc_func.hash
	$(call VIEWS_SDC_WRITE,$(FUNC_SDC),$@,$(VIEWS_BUILD)/sdc_func.log) > /dev/null
	grep '^reference\|written' $(VIEWS_BUILD)/sdc_func.log

$(VIEWS_BUILD)/tlde_shift.slacks: $(VIEWS_BUILD)/tlde_shift.sdc
$(VIEWS_BUILD)/tlde_shift.sdc: $(VIEWS_BUILD)/sdc_shift.hash
	$(call VIEWS_SDC_WRITE,$(SHIFT_SDC),$@,$(VIEWS_BUILD)/sdc_shift.log) > /dev/null
	grep '^reference\|written' $(VIEWS_BUILD)/sdc_shift.log

$(VIEWS_BUILD)/tlde_model.sdc: $(VIEWS_BUILD)/tlde_check.sdc
$(VIEWS_BUILD)/tlde_check.sdc: $(VIEWS_BUILD)/tlde.sdc
	grep -v '^ *set_driving_cell' $< > $(VIEWS_BUILD)/tlde_check.sdc
	grep -v '^ *set_load' $(VIEWS_BUILD)/tlde_check.sdc > $(VIEWS_BUILD)/tlde_model.sdc
	! grep -n 'set_driving_cell\|set_load' $(VIEWS_BUILD)/tlde_model.sdc
	grep -q '^ *set_load' $(VIEWS_BUILD)/tlde_check.sdc

# Constraints read as the chip reads them
# A session of its own on the netlist and the slow SPEF, without the helper, must give every port the slack that
# the signed-off constraints give.
VIEWS_SDC_CHECK = $(VIEWS_ENV) VIEWS_LIBS="$(VIEWS_LIBS_slow)" VIEWS_LEFS="$(SC_LEF) $(ADDITIONAL_LEFS)" \
    VIEWS_SPEF=$(VIEWS_BUILD)/tlde_slow.spef VIEWS_SDC=$(1) VIEWS_SLACKS=$(2) \
    $(VIEWS_OPENROAD) -log $(3) flow/views_sdc_check.tcl

VIEWS_SDC_CHECKS = $(VIEWS_BUILD)/check_sdc_func.log $(VIEWS_BUILD)/check_sdc_shift.log
$(VIEWS_BUILD)/check_sdc_func.log: $(VIEWS_BUILD)/tlde.sdc $(VIEWS_BUILD)/tlde.slacks
$(VIEWS_BUILD)/check_sdc_shift.log: $(VIEWS_BUILD)/tlde_shift.sdc $(VIEWS_BUILD)/tlde_shift.slacks
$(VIEWS_SDC_CHECKS): %.log: $(VIEWS_BUILD)/tlde.v $(VIEWS_BUILD)/tlde_slow.spef \
    $(TLDE_ROOT)/flow/views_sdc_check.tcl $(TLDE_ROOT)/flow/views_ports.tcl
	$(call VIEWS_SDC_CHECK,$(filter %.sdc,$^),$(filter %.slacks,$^),$@.tmp) > /dev/null || \
	    { grep -A8 '^views sdc check failed' $@.tmp; exit 1; }
	grep '^tlde\|^views sdc' $@.tmp
	mv $@.tmp $@

# An SDC that still sources the helper
# The copy of tlde.sdc with the helper's source line put back must fail the check.
views-check-sdc-source: $(VIEWS_BUILD)/tlde.sdc $(VIEWS_BUILD)/tlde.slacks $(VIEWS_BUILD)/tlde.v $(VIEWS_BUILD)/tlde_slow.spef
	mkdir -p $(VIEWS_BUILD)/faults
	sed '2a source /opt/signoff/sdc.tcl' $(VIEWS_BUILD)/tlde.sdc > $(VIEWS_BUILD)/faults/tlde.sdc
	if $(call VIEWS_SDC_CHECK,$(VIEWS_BUILD)/faults/tlde.sdc,$(VIEWS_BUILD)/tlde.slacks,$(VIEWS_BUILD)/faults/check_sdc.log) \
	    > /dev/null; then echo "the check accepted an SDC that sources the helper"; exit 1; fi
	grep -A4 '^views sdc check failed on tlde.sdc' $(VIEWS_BUILD)/faults/check_sdc.log
	grep -q 'sources another file: source /opt/signoff/sdc.tcl' $(VIEWS_BUILD)/faults/check_sdc.log

# Timing models, one corner a session with that corner's cells and SPEF
$(VIEWS_BUILD)/tlde_%.lib: $(VIEWS_BUILD)/model_%.hash
	$(VIEWS_ENV) VIEWS_CORNER=$* VIEWS_LIBS="$(VIEWS_LIBS_$*)" VIEWS_SPEF=$(VIEWS_BUILD)/tlde_$*.spef \
	    VIEWS_SDC=$(VIEWS_BUILD)/tlde_model.sdc $(VIEWS_OPENROAD) -log $(VIEWS_BUILD)/model_$*.log flow/views_model.tcl

# GDS, as the flow streamed it
$(VIEWS_BUILD)/tlde.gds: $(VIEWS_BUILD)/gds.hash
	cp $(VIEWS_GDS) $@.tmp
	mv $@.tmp $@

# Timing model against the block, one corner a session
VIEWS_MODEL_CHECK = $(VIEWS_ENV) VIEWS_CORNER=$(1) VIEWS_LIBS="$(VIEWS_LIBS_$(1))" VIEWS_SPEF=$(VIEWS_BUILD)/tlde_$(1).spef \
    VIEWS_SDC=$(VIEWS_BUILD)/tlde_check.sdc VIEWS_MODEL=$(VIEWS_BUILD)/tlde_$(2).lib \
    $(VIEWS_OPENROAD) -log $(3) flow/views_model_check.tcl

$(VIEWS_BUILD)/check_%.log: $(VIEWS_BUILD)/tlde_%.lib $(VIEWS_BUILD)/tlde_%.spef $(VIEWS_BUILD)/tlde_check.sdc \
    $(VIEWS_DB) $(TLDE_ROOT)/flow/views_model_check.tcl
	$(call VIEWS_MODEL_CHECK,$*,$*,$@.tmp) > /dev/null || { grep -A24 '^timing model check failed' $@.tmp; exit 1; }
	grep '^tlde_\|^timing model\|^interface\|^[a-z]* *setup \|^[a-z]* *hold ' $@.tmp
	mv $@.tmp $@

# Wrong corner
# The fast corner checked against the slow model, the mistake that a session with several corners makes, must fail.
views-check-wrong-corner: $(VIEWS_BUILD)/tlde_slow.lib $(VIEWS_BUILD)/tlde_fast.spef $(VIEWS_BUILD)/tlde_check.sdc
	if $(call VIEWS_MODEL_CHECK,fast,slow,$(VIEWS_BUILD)/check_wrong_corner.log) > /dev/null; then \
	    echo "the fast check accepted the slow model"; exit 1; fi
	grep -A8 '^timing model check failed on tlde_slow.lib at the fast corner' $(VIEWS_BUILD)/check_wrong_corner.log

# Every view present, not empty, and read back against the layout
$(VIEWS_BUILD)/check.log: $(addprefix $(VIEWS_BUILD)/,$(VIEWS)) $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BUILD)/check_$(corner).log) \
    $(VIEWS_SDC_CHECKS) $(VIEWS_DB) $(TECH_LEF) $(TLDE_ROOT)/flow/views_check.tcl $(VIEWS_SOURCES)
	@for view in $(addprefix $(VIEWS_BUILD)/,$(VIEWS)); do test -s $$view || { echo "view $$view is missing or empty"; exit 1; }; done
	$(VIEWS_ENV) VIEWS_LIBS="$(LIB_FILES)" VIEWS_LEFS="$(SC_LEF) $(ADDITIONAL_LEFS)" VIEWS_SOURCES=$(VIEWS_SOURCES) \
	    $(VIEWS_OPENROAD) -log $@.tmp flow/views_check.tcl > /dev/null || { grep -A40 '^views check failed' $@.tmp; exit 1; }
	$(PYTHON_EXE) -c "import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); top = layout.top_cell(); \
	    box = top.dbbox(); print(f'tlde.gds: top cell {top.name}, {box.width():.2f} x {box.height():.2f} um'); \
	    sys.exit(top.name != 'tlde' or box.empty())" $(VIEWS_BUILD)/tlde.gds >> $@.tmp
	grep '^tlde\|^feed\|^pins\|^views' $@.tmp
	mv $@.tmp $@

# Views of the ECO
# The same set from the ECO's final database, in a folder of its own. A metal-only change moves no pin and keeps the
# outline, so the abstract and the pin list must equal those of the release that the ECO was made on, byte for byte.
ECO_BUILD ?= $(TLDE_ROOT)/build/eco
VIEWS_ECO_DB ?= $(ECO_BUILD)/6_final.odb
VIEWS_ECO_GDS ?= $(ECO_BUILD)/6_final.gds
VIEWS_ECO_BUILD ?= $(TLDE_ROOT)/build/views_eco
VIEWS_COMPARED = tlde.lef pins.txt

VIEWS_COMPARE = status=0; \
    for view in $(VIEWS_COMPARED); do \
        diff $(1)/$$view $(2)/$$view > $(3).$$view.diff; result=$$?; \
        echo "$$view: $$(grep -c '^[<>]' $(3).$$view.diff) lines differ from $(1)/$$view (diff status $$result)"; \
        [ $$result -eq 0 ] || status=1; \
    done; exit $$status

.PHONY: views-eco views-eco-check-moved-pin

# The ECO's set is made by a make of its own, so that every views rule reads the ECO's folder. 'make views' builds
# both sets; 'make views VIEWS_ONE_SET=1' builds release 1.1's alone.
views-eco: $(VIEWS_BUILD)/check.log
	$(MAKE) --no-print-directory views VIEWS_ONE_SET=1 VIEWS_DB=$(VIEWS_ECO_DB) VIEWS_GDS=$(VIEWS_ECO_GDS) VIEWS_BUILD=$(VIEWS_ECO_BUILD)
	($(call VIEWS_COMPARE,$(VIEWS_BUILD),$(VIEWS_ECO_BUILD),$(VIEWS_ECO_BUILD)/compare)) > $(VIEWS_ECO_BUILD)/compare.log.tmp; \
	    status=$$?; cat $(VIEWS_ECO_BUILD)/compare.log.tmp; \
	    if [ $$status -ne 0 ]; then echo "views of the ECO differ from $(VIEWS_BUILD)"; exit 1; fi
	mv $(VIEWS_ECO_BUILD)/compare.log.tmp $(VIEWS_ECO_BUILD)/compare.log

# Moved pin
# The ECO's abstract and pin list with one pin shifted by 0.5 um must fail the comparison.
VIEWS_MOVED = $(VIEWS_ECO_BUILD)/faults/moved_pin
views-eco-check-moved-pin: views-eco
	rm -rf $(VIEWS_MOVED) && mkdir -p $(VIEWS_MOVED)
	awk 'NR == 2 { $$6 = sprintf("%.3f", $$6 + 0.5) } { print }' $(VIEWS_ECO_BUILD)/pins.txt > $(VIEWS_MOVED)/pins.txt
	awk '/^ *PIN / && !done { pin = 1 } pin && /RECT/ && !done { $$2 += 0.5; $$4 += 0.5; done = 1 } { print }' \
	    $(VIEWS_ECO_BUILD)/tlde.lef > $(VIEWS_MOVED)/tlde.lef
	if ($(call VIEWS_COMPARE,$(VIEWS_BUILD),$(VIEWS_MOVED),$(VIEWS_MOVED)/compare)) > $(VIEWS_MOVED)/compare.log; then \
	    cat $(VIEWS_MOVED)/compare.log; echo "the comparison accepted a moved pin"; exit 1; fi
	cat $(VIEWS_MOVED)/compare.log
	grep -c '^[<>]' $(VIEWS_MOVED)/compare.tlde.lef.diff $(VIEWS_MOVED)/compare.pins.txt.diff
