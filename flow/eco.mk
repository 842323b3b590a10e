# Kit-update ECO on the frozen routed database
ECO_FLOW ?= $(FLOW_BUILD)
ECO_FROZEN ?= $(ECO_FLOW)/6_final.odb
ECO_THREADS ?= $(THREADS)
export ECO_BUILD ?= $(TLDE_ROOT)/build/eco
export KIT_DIR ?= $(TLDE_ROOT)/build/kit
export ECO_FROZEN
ECO_OPENROAD = openroad -no_init -no_splash -threads $(ECO_THREADS) -exit
ECO_SIGNOFF = cd $(TLDE_ROOT) && signoff run signoff/tlde_eco.toml -D flow=$(ECO_FLOW) -D kit=$(KIT_DIR) -j $(ECO_THREADS)

KIT_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
KIT_FILES = $(KIT_DIR)/IHP_rcx_patterns.rules $(KIT_DIR)/sg13g2_tech.lef $(KIT_DIR)/banned_cells.txt
ECO_SPEF ?= $(ECO_BUILD)/eco_parasitics/parasitics/slow_1p08V_125C.spef
ECO_SPEF_FILES = slow_1p08V_125C.spef fast_1p32V_m40C.spef

.PHONY: kit kit-check kit-check-faults eco eco-check

kit: $(KIT_DIR)/IHP_rcx_patterns.rules
eco: $(ECO_BUILD)/6_final.gds

# Content stamps, as for the flow's stages
$(ECO_BUILD)/%.hash: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_INPUTS_$*) | sed 's|$(TLDE_ROOT)/||' | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "ECO stage $* inputs changed"; fi

ECO_INPUTS_kit = $(TLDE_ROOT)/scripts/kit_update.py $(TLDE_ROOT)/scripts/kit_update_check.py $(KIT_RULES) $(TECH_LEF)
ECO_INPUTS_frozen_parasitics = $(ECO_FROZEN) $(TLDE_ROOT)/signoff/tlde_eco.toml $(KIT_FILES)
ECO_SCRIPTS = $(FUNC_SDC) $(TLDE_ROOT)/constraints/tlde_shift.sdc $(TLDE_ROOT)/flow/eco.tcl $(TLDE_ROOT)/flow/rc.tcl $(TLDE_ROOT)/flow/drive_buffers.tcl $(KIT_FILES)
ECO_INPUTS_eco1 = $(ECO_FROZEN) $(addprefix $(ECO_BUILD)/frozen_parasitics/parasitics/,$(ECO_SPEF_FILES)) $(ECO_SCRIPTS)
ECO_INPUTS_pass1_parasitics = $(ECO_BUILD)/6_1_eco.odb $(TLDE_ROOT)/signoff/tlde_eco.toml $(KIT_FILES)
ECO_INPUTS_eco2 = $(ECO_BUILD)/6_1_eco.odb $(addprefix $(ECO_BUILD)/pass1_parasitics/parasitics/,$(ECO_SPEF_FILES)) $(ECO_SCRIPTS)
ECO_INPUTS_eco_parasitics = $(ECO_BUILD)/6_final.odb $(TLDE_ROOT)/signoff/tlde_eco.toml $(KIT_FILES)

# Kit update
# The copies are made at build time from the installed kit and checked before anything reads them.
$(KIT_DIR)/IHP_rcx_patterns.rules: $(ECO_BUILD)/kit.hash
	$(PYTHON) $(TLDE_ROOT)/scripts/kit_update.py --out $(KIT_DIR)
	$(PYTHON) $(TLDE_ROOT)/scripts/kit_update_check.py --kit $(KIT_DIR) || { rm -f $(KIT_FILES); exit 1; }

kit-check: $(KIT_DIR)/IHP_rcx_patterns.rules
	$(PYTHON) $(TLDE_ROOT)/scripts/kit_update_check.py --kit $(KIT_DIR)

# Two bad copies that the check must reject: one with TopMetal1 scaled too, one with Metal1's area term left as it was
KIT_FAULTS = $(ECO_BUILD)/kit_faults
kit-check-faults:
	rm -rf $(KIT_FAULTS) && mkdir -p $(KIT_FAULTS)
	$(PYTHON) $(TLDE_ROOT)/scripts/kit_update.py --out $(KIT_FAULTS)/top_metal --top-metal 6
	$(PYTHON) $(TLDE_ROOT)/scripts/kit_update.py --out $(KIT_FAULTS)/unscaled
	first=$$(grep -m1 CPERSQDIST $(TECH_LEF)); sed -i "0,/CPERSQDIST/s|^.*CPERSQDIST.*$$|$$first|" $(KIT_FAULTS)/unscaled/sg13g2_tech.lef
	for copy in top_metal unscaled; do \
	    if $(PYTHON) $(TLDE_ROOT)/scripts/kit_update_check.py --kit $(KIT_FAULTS)/$$copy > $(KIT_FAULTS)/$$copy.log; then \
	        cat $(KIT_FAULTS)/$$copy.log; echo "kit-check-faults: the $$copy copy passed the check"; exit 1; fi; \
	    grep -q '^FAIL ' $(KIT_FAULTS)/$$copy.log || { cat $(KIT_FAULTS)/$$copy.log; exit 1; }; \
	    cat $(KIT_FAULTS)/$$copy.log; \
	done
	@echo "kit-check-faults: both bad copies rejected"

# Sign-off's extraction of the frozen database with the updated rules
$(ECO_BUILD)/frozen_parasitics.hash: $(ECO_FROZEN) $(KIT_DIR)/IHP_rcx_patterns.rules
$(ECO_BUILD)/frozen_parasitics/parasitics/slow_1p08V_125C.spef: $(ECO_BUILD)/frozen_parasitics.hash
	$(ECO_SIGNOFF) --only parasitics -D layout=$(basename $(ECO_FROZEN)) --out $(ECO_BUILD)/frozen_parasitics

# ECO stage in two passes
# Each pass times the nets that it changes from estimates. The second pass starts from sign-off's extraction of the
# first one, so it sees what the first pass's changes really cost.
$(ECO_BUILD)/eco1.hash: $(ECO_BUILD)/frozen_parasitics/parasitics/slow_1p08V_125C.spef
$(ECO_BUILD)/6_1_eco.odb: $(ECO_BUILD)/eco1.hash
	cd $(TLDE_ROOT) && ECO_PASS=1 ECO_START=$(ECO_FROZEN) ECO_PARASITICS=$(ECO_BUILD)/frozen_parasitics/parasitics \
	    ECO_OUT=$(ECO_BUILD)/6_1_eco $(ECO_OPENROAD) -log $(ECO_BUILD)/6_1_eco.log flow/eco.tcl

$(ECO_BUILD)/pass1_parasitics.hash: $(ECO_BUILD)/6_1_eco.odb
$(ECO_BUILD)/pass1_parasitics/parasitics/slow_1p08V_125C.spef: $(ECO_BUILD)/pass1_parasitics.hash
	$(ECO_SIGNOFF) --only parasitics -D layout=$(ECO_BUILD)/6_1_eco --out $(ECO_BUILD)/pass1_parasitics

$(ECO_BUILD)/eco2.hash: $(ECO_BUILD)/pass1_parasitics/parasitics/slow_1p08V_125C.spef
$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/eco2.hash
	cd $(TLDE_ROOT) && ECO_PASS=2 ECO_START=$(ECO_BUILD)/6_1_eco.odb ECO_PARASITICS=$(ECO_BUILD)/pass1_parasitics/parasitics \
	    ECO_OUT=$(ECO_BUILD)/6_final $(ECO_OPENROAD) -log $(ECO_BUILD)/6_final.log flow/eco.tcl

# GDS, as the flow streams it, with the updated technology LEF
$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	    --output $(ECO_BUILD)/klayout.lyt --lef-files $(KIT_DIR)/sg13g2_tech.lef $(SC_LEF) $(ADDITIONAL_LEFS) \
	    --reference-dir $(ECO_BUILD) --map-files $(PLATFORM_DIR)/sg13g2.map
	cd $(ECO_BUILD) && GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN_NAME) \
	    -rd in_def=$(ECO_BUILD)/6_final.def -rd in_files="$(GDS_FILES)" -rd seal_file="" \
	    -rd out_file=$(ECO_BUILD)/6_final.tmp.gds -rd tech_file=$(ECO_BUILD)/klayout.lyt \
	    -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py > $(ECO_BUILD)/6_final_gds.log 2>&1
	mv $(ECO_BUILD)/6_final.tmp.gds $@

# ECO targets of our own, on sign-off's extraction of the ECO database
$(ECO_BUILD)/eco_parasitics.hash: $(ECO_BUILD)/6_final.odb
$(ECO_BUILD)/eco_parasitics/parasitics/slow_1p08V_125C.spef: $(ECO_BUILD)/eco_parasitics.hash
	$(ECO_SIGNOFF) --only parasitics -D layout=$(ECO_BUILD)/6_final --out $(ECO_BUILD)/eco_parasitics

eco-check: $(ECO_BUILD)/6_final.odb $(ECO_SPEF)
	mkdir -p $(ECO_BUILD)/reports
	cd $(TLDE_ROOT) && ECO_DB=$(ECO_BUILD)/6_final.odb ECO_SPEF=$(ECO_SPEF) openroad -no_init -no_splash -exit \
	    -log $(ECO_BUILD)/reports/eco_check.log scripts/eco_check.tcl
