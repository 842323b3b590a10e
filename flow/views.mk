# Hand-off views of tlde for chip integration, built from the final routed database
VIEWS_DB ?= $(FLOW_BUILD)/6_final.odb
VIEWS_GDS ?= $(FLOW_BUILD)/6_final.gds
VIEWS_BUILD ?= $(TLDE_ROOT)/build/views
VIEWS_SPEF ?= $(VIEWS_BUILD)/tlde.spef
SHIFT_SDC = $(TLDE_ROOT)/constraints/tlde_shift.sdc

VIEWS_LIBS_slow = $(SLOW_LIB_FILES)
VIEWS_LIBS_typ = $(LIB_FILES)
VIEWS_LIBS_fast = $(FAST_LIB_FILES)

VIEWS_ENV = cd $(TLDE_ROOT) && env VIEWS_DB=$(abspath $(VIEWS_DB)) VIEWS_BUILD=$(VIEWS_BUILD)
VIEWS_OPENROAD = openroad -no_init -no_splash -threads 3 -exit
VIEWS = tlde.lef tlde.v tlde_power.v pins.txt tlde.spef tlde_slow.lib tlde_typ.lib tlde_fast.lib \
        tlde.sdc tlde_shift.sdc tlde.gds

.PHONY: views views-abstract views-spef views-models views-sdc views-gds FORCE

views: $(VIEWS_BUILD)/check.log
views-abstract: $(VIEWS_BUILD)/tlde.lef
views-spef: $(VIEWS_BUILD)/tlde.spef
views-models: $(VIEWS_BUILD)/tlde_slow.lib $(VIEWS_BUILD)/tlde_typ.lib $(VIEWS_BUILD)/tlde_fast.lib
views-sdc: $(VIEWS_BUILD)/tlde.sdc
views-gds: $(VIEWS_BUILD)/tlde.gds

# Content stamps, as for the flow stages
$(VIEWS_BUILD)/%.hash: FORCE
	@mkdir -p $(@D)
	@sha256sum $(VIEWS_INPUTS_$*) | sed 's|$(TLDE_ROOT)/||' | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "views $* inputs changed"; fi

VIEWS_INPUTS_abstract = $(VIEWS_DB) $(TLDE_ROOT)/flow/views.tcl
VIEWS_INPUTS_spef = $(VIEWS_DB) $(TLDE_ROOT)/flow/views_spef.tcl $(PLATFORM_DIR)/rcx_patterns.rules
VIEWS_INPUTS_sdc = $(FUNC_SDC) $(SHIFT_SDC)
VIEWS_INPUTS_gds = $(VIEWS_GDS)
VIEWS_MODEL_INPUTS = $(VIEWS_DB) $(VIEWS_SPEF) $(VIEWS_BUILD)/tlde_model.sdc $(TLDE_ROOT)/flow/views_model.tcl
VIEWS_INPUTS_model_slow = $(VIEWS_MODEL_INPUTS) $(VIEWS_LIBS_slow)
VIEWS_INPUTS_model_typ = $(VIEWS_MODEL_INPUTS) $(VIEWS_LIBS_typ)
VIEWS_INPUTS_model_fast = $(VIEWS_MODEL_INPUTS) $(VIEWS_LIBS_fast)

$(VIEWS_BUILD)/abstract.hash $(VIEWS_BUILD)/spef.hash: $(VIEWS_DB)
$(VIEWS_BUILD)/gds.hash: $(VIEWS_GDS)
$(VIEWS_BUILD)/model_slow.hash $(VIEWS_BUILD)/model_typ.hash $(VIEWS_BUILD)/model_fast.hash: \
    $(VIEWS_DB) $(VIEWS_SPEF) $(VIEWS_BUILD)/tlde_model.sdc

# Abstract LEF, netlists with and without supplies, pin list
$(VIEWS_BUILD)/tlde.v $(VIEWS_BUILD)/tlde_power.v $(VIEWS_BUILD)/pins.txt: $(VIEWS_BUILD)/tlde.lef
$(VIEWS_BUILD)/tlde.lef: $(VIEWS_BUILD)/abstract.hash
	$(VIEWS_ENV) $(VIEWS_OPENROAD) -log $(VIEWS_BUILD)/abstract.log flow/views.tcl

# Parasitics, refused on a database without detailed routing
$(VIEWS_BUILD)/tlde.spef: $(VIEWS_BUILD)/spef.hash
	$(VIEWS_ENV) $(VIEWS_OPENROAD) -log $(VIEWS_BUILD)/spef.log flow/views_spef.tcl

# Constraints
# The timing models are written from a run-time copy without the input drivers.
$(VIEWS_BUILD)/tlde_shift.sdc $(VIEWS_BUILD)/tlde_model.sdc: $(VIEWS_BUILD)/tlde.sdc
$(VIEWS_BUILD)/tlde.sdc: $(VIEWS_BUILD)/sdc.hash
	grep -v '^ *set_driving_cell' $(FUNC_SDC) > $(VIEWS_BUILD)/tlde_model.sdc
	! grep -n set_driving_cell $(VIEWS_BUILD)/tlde_model.sdc
	cp $(SHIFT_SDC) $(VIEWS_BUILD)/tlde_shift.sdc
	cp $(FUNC_SDC) $@

# Timing models, one corner a session
$(VIEWS_BUILD)/tlde_%.lib: $(VIEWS_BUILD)/model_%.hash
	$(VIEWS_ENV) VIEWS_CORNER=$* VIEWS_LIBS="$(VIEWS_LIBS_$*)" VIEWS_SPEF=$(abspath $(VIEWS_SPEF)) \
	    VIEWS_SDC=$(VIEWS_BUILD)/tlde_model.sdc $(VIEWS_OPENROAD) -log $(VIEWS_BUILD)/model_$*.log flow/views_model.tcl

# GDS, as the flow streamed it
$(VIEWS_BUILD)/tlde.gds: $(VIEWS_BUILD)/gds.hash
	cp $(VIEWS_GDS) $@.tmp
	mv $@.tmp $@

# Every view present, not empty, and read back by the tools
$(VIEWS_BUILD)/check.log: $(addprefix $(VIEWS_BUILD)/,$(VIEWS)) $(TLDE_ROOT)/flow/views_check.tcl
	@for view in $(addprefix $(VIEWS_BUILD)/,$(VIEWS)); do test -s $$view || { echo "view $$view is missing or empty"; exit 1; }; done
	$(VIEWS_ENV) VIEWS_LIBS="$(LIB_FILES)" VIEWS_LEFS="$(SC_LEF) $(ADDITIONAL_LEFS)" VIEWS_SPEF=$(abspath $(VIEWS_SPEF)) \
	    $(VIEWS_OPENROAD) -log $@.tmp flow/views_check.tcl
	$(PYTHON_EXE) -c "import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); top = layout.top_cell(); \
	    box = top.dbbox(); print(f'tlde.gds: top cell {top.name}, {box.width():.2f} x {box.height():.2f} um'); \
	    sys.exit(top.name != 'tlde' or box.empty())" $(VIEWS_BUILD)/tlde.gds >> $@.tmp
	tail -1 $@.tmp
	mv $@.tmp $@
