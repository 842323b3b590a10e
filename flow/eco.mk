# Release 1.3: metal-only ECO on release 1.1's final database
# The patched copy of the RTL (eco/source.mk) is synthesized with the flow's own synthesis, for sign-off's equivalence
# check, and flow/eco.tcl maps the change onto spare gates of build/flow/6_final.odb.
ECO_BUILD = $(TLDE_ROOT)/build/eco
ECO_RTL = $(addprefix $(ECO_BUILD)/src/rtl/,$(notdir $(VERILOG_FILES)))
ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TLDE_ROOT)/flow/config.mk \
           WORK_HOME=$(ECO_BUILD)/orfs VERILOG_FILES="$(ECO_RTL)" NUM_CORES=$(THREADS)
ECO_ORFS_RESULTS = $(ECO_BUILD)/orfs/results/ihp-sg13g2/tlde/base
ECO_PARASITICS = $(ECO_BUILD)/parasitics

.PHONY: eco eco-synth eco-timing eco-wiring eco-wiring-check-unchanged

eco: $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/reports/eco_timing.txt $(ECO_BUILD)/reports/eco.png \
     $(ECO_BUILD)/reports/eco_wiring.txt
eco-synth: $(ECO_BUILD)/1_synth.v
eco-timing: $(ECO_BUILD)/reports/eco_timing.txt

$(ECO_BUILD)/%.hash: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_INPUTS_$*) | sed 's|$(TLDE_ROOT)/||' | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "ECO stage $* inputs changed"; fi

ECO_INPUTS_synth = $(ECO_RTL) $(FUNC_SDC) $(TLDE_ROOT)/flow/config.mk $(TLDE_ROOT)/flow/synth_netlist.tcl $(TECH_LEF)
ECO_INPUTS_layout = $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/spare_cells.txt $(TLDE_ROOT)/flow/eco.tcl
ECO_INPUTS_timing = $(ECO_BUILD)/6_final.odb $(KIT_DIR)/IHP_rcx_patterns.rules $(FUNC_SDC) \
                    $(TLDE_ROOT)/constraints/tlde_shift.sdc $(TLDE_ROOT)/flow/eco_timing.tcl $(TLDE_ROOT)/flow/views_spef.tcl

# Synthesis of the patched RTL
$(ECO_BUILD)/synth.hash: eco-source | $(KIT_FILES)
$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/synth.hash
	$(ECO_ORFS) clean_synth
	$(ECO_ORFS) synth
	$(ECO_ORFS) do-1_synth
	cp $(ECO_BUILD)/orfs/reports/ihp-sg13g2/tlde/base/synth_stat.txt $(ECO_BUILD)/synth_stat.txt
	cd $(TLDE_ROOT) && FLOW_BUILD=$(ECO_BUILD) SYNTH_ODB_IN=$(ECO_ORFS_RESULTS)/1_synth.odb openroad -no_init -no_splash \
	    -exit -log $(ECO_BUILD)/1_synth_netlist.log flow/synth_netlist.tcl
	mv $(ECO_BUILD)/1_synth.odb.tmp $(ECO_BUILD)/1_synth.odb
	mv $(ECO_BUILD)/1_synth.v.tmp $@

# Spare-gate patch and incremental route of the changed nets
$(ECO_BUILD)/layout.hash: $(FLOW_BUILD)/6_final.odb
$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/layout.hash
	mkdir -p $(ECO_BUILD)/reports
	cd $(TLDE_ROOT) && ECO_INPUT=$(FLOW_BUILD)/6_final.odb ECO_BUILD=$(ECO_BUILD) SPARE_CELLS=$(FLOW_BUILD)/spare_cells.txt \
	    openroad -no_init -no_splash -threads $(THREADS) -exit -log $(ECO_BUILD)/6_final.log flow/eco.tcl

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.odb $(TECH_LEF)
	$(call stream_gds,$(ECO_BUILD))

# Wiring that the ECO changed
# Each net whose routing differs between 1.1's final DEF and the ECO's (each written beside its database), split
# into the stage's own nets and those that the detailed router moved; it fails where the stage's log and the layout
# disagree.
eco-wiring: $(ECO_BUILD)/reports/eco_wiring.txt
$(ECO_BUILD)/reports/eco_wiring.txt: $(FLOW_BUILD)/6_final.odb $(ECO_BUILD)/6_final.odb $(TLDE_ROOT)/scripts/eco_wiring.py
	$(PYTHON) $(TLDE_ROOT)/scripts/eco_wiring.py $(FLOW_BUILD)/6_final.def $(ECO_BUILD)/6_final.def \
	    $(ECO_BUILD)/reports/eco_changes.txt $@.tmp
	mv $@.tmp $@

# 1.1's DEF against itself, a layout that the stage's log does not match, must fail.
eco-wiring-check-unchanged: $(FLOW_BUILD)/6_final.odb $(ECO_BUILD)/6_final.odb
	if $(PYTHON) $(TLDE_ROOT)/scripts/eco_wiring.py $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.def \
	    $(ECO_BUILD)/reports/eco_changes.txt $(ECO_BUILD)/reports/eco_wiring_unchanged.txt > /dev/null; then \
	    echo "the wiring check accepted an unchanged layout"; exit 1; fi
	grep -c '^failed: ' $(ECO_BUILD)/reports/eco_wiring_unchanged.txt
	grep -q '^eco wiring check failed' $(ECO_BUILD)/reports/eco_wiring_unchanged.txt

# Picture of the patch, as runs/ shows it
$(ECO_BUILD)/reports/eco.png: $(ECO_BUILD)/6_final.odb $(TLDE_ROOT)/flow/eco_picture.tcl $(TLDE_ROOT)/flow/eco_picture.py
	cd $(TLDE_ROOT) && ECO_DB=$(ECO_BUILD)/6_final.odb ECO_CHANGES=$(ECO_BUILD)/reports/eco_changes.txt \
	    ECO_BOXES=$(ECO_BUILD)/reports/eco_boxes.txt openroad -no_init -no_splash -exit \
	    -log $(ECO_BUILD)/reports/eco_picture.log flow/eco_picture.tcl
	$(PYTHON_EXE) $(TLDE_ROOT)/flow/eco_picture.py $(ECO_BUILD)/reports/eco_boxes.txt $@

# Timing of the changed paths
# Extracted with sign-off's rules and corner spread, as the views are, and timed one mode and corner a session.
$(ECO_BUILD)/timing.hash: $(ECO_BUILD)/6_final.odb $(KIT_FILES)
$(ECO_BUILD)/reports/eco_timing.txt: $(ECO_BUILD)/timing.hash
	mkdir -p $(ECO_PARASITICS)
	cd $(TLDE_ROOT) && VIEWS_DB=$(ECO_BUILD)/6_final.odb VIEWS_BUILD=$(ECO_PARASITICS) VIEWS_RCX=$(KIT_DIR)/IHP_rcx_patterns.rules \
	    openroad -no_init -no_splash -threads $(THREADS) -exit -log $(ECO_PARASITICS)/extraction.log flow/views_spef.tcl
	rm -f $@.tmp
	for mode in func shift; do for corner in slow fast; do \
	    cd $(TLDE_ROOT) && ECO_DB=$(ECO_BUILD)/6_final.odb ECO_MODE=$$mode ECO_CORNER=$$corner \
	    ECO_SPEF=$(ECO_PARASITICS)/tlde_$$corner.spef ECO_CHANGES=$(ECO_BUILD)/reports/eco_changes.txt \
	    ECO_REPORTS=$(ECO_BUILD)/reports openroad -no_init -no_splash -threads $(THREADS) -exit \
	    -log $(ECO_BUILD)/reports/eco_timing_$${mode}_$$corner.log flow/eco_timing.tcl || exit 1; \
	    grep '^eco timing' $(ECO_BUILD)/reports/eco_timing_$${mode}_$$corner.log >> $@.tmp || exit 1; \
	done; done
	mv $@.tmp $@
	cat $@
