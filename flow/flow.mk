# tlde stages: ORFS synthesis, then our own OpenROAD stages under flow/
TLDE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
include $(TLDE_ROOT)/flow/config.mk

export FLOW_BUILD ?= $(TLDE_ROOT)/build/flow
export KIT_DIR ?= $(TLDE_ROOT)/build/kit
export TECH_LEF = $(KIT_DIR)/sg13g2_tech.lef
export SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export PLATFORM_DIR TLDE_ROOT
export THREADS = 8

# ABC inside Yosys can hang when TERM is unset or dumb and TMPDIR is long
export TMPDIR = /tmp
export TERM = xterm

OPENROAD = cd $(TLDE_ROOT) && openroad -no_init -no_splash -threads $(THREADS) -exit
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TLDE_ROOT)/flow/config.mk \
       WORK_HOME=$(FLOW_BUILD)/orfs VERILOG_FILES="$(VERILOG_FILES)" NUM_CORES=$(THREADS)
ORFS_RESULTS = $(FLOW_BUILD)/orfs/results/ihp-sg13g2/tlde/base

FUNC_SDC = $(TLDE_ROOT)/constraints/tlde_func.sdc
SYNTH_INPUTS = $(VERILOG_FILES) $(FUNC_SDC) $(TLDE_ROOT)/flow/config.mk
FLOORPLAN_INPUTS = $(FLOW_BUILD)/1_synth.odb $(FUNC_SDC) \
                   $(addprefix $(TLDE_ROOT)/flow/,floorplan.tcl macros.tcl pins.tcl pdn.tcl)
PLACE_INPUTS = $(FLOW_BUILD)/2_floorplan.odb $(FUNC_SDC) $(addprefix $(TLDE_ROOT)/flow/,place.tcl scan.tcl spares.tcl rc.tcl)

.PHONY: kit kit-check kit-check-faults synth floorplan place report check-floorplan early clean-flow FORCE

synth: $(FLOW_BUILD)/1_synth.odb
floorplan: $(FLOW_BUILD)/2_floorplan.odb
place: report

# Content stamps
# Each stage hashes its inputs and rewrites its stamp only when the hash changes, so file dates alone never rerun a
# stage and a stage whose inputs come back unchanged stops the chain.
$(FLOW_BUILD)/%.hash: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) | sed 's|$(TLDE_ROOT)/||' | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stage $* inputs changed"; fi

INPUTS_kit = $(TLDE_ROOT)/scripts/kit_update.py $(TLDE_ROOT)/scripts/kit_update_check.py $(KIT_RULES) $(KIT_TECH_LEF)
INPUTS_synth = $(SYNTH_INPUTS)
INPUTS_synth_odb = $(FLOW_BUILD)/1_yosys.v $(TECH_LEF) $(TLDE_ROOT)/flow/synth_netlist.tcl
INPUTS_floorplan = $(FLOORPLAN_INPUTS)
INPUTS_place = $(PLACE_INPUTS)

# Updated kit
# Release 1.1 is built on the kit as updated after release 1.0: 10% more wire capacitance on Metal1 to Metal5 in
# build-time copies of the installed extraction rules and technology LEF, checked before anything reads them.
# Synthesis, the GDS, the views and every sign-off configuration read the copies.
KIT_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
KIT_TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
KIT_FILES = $(KIT_DIR)/IHP_rcx_patterns.rules $(KIT_DIR)/sg13g2_tech.lef $(KIT_DIR)/banned_cells.txt

kit: $(KIT_FILES)

$(KIT_DIR)/sg13g2_tech.lef $(KIT_DIR)/banned_cells.txt: $(KIT_DIR)/IHP_rcx_patterns.rules
$(KIT_DIR)/IHP_rcx_patterns.rules: $(FLOW_BUILD)/kit.hash
	$(PYTHON) $(TLDE_ROOT)/scripts/kit_update.py --out $(KIT_DIR)
	$(PYTHON) $(TLDE_ROOT)/scripts/kit_update_check.py --kit $(KIT_DIR) || { rm -f $(KIT_FILES); exit 1; }

kit-check: $(KIT_FILES)
	$(PYTHON) $(TLDE_ROOT)/scripts/kit_update_check.py --kit $(KIT_DIR)

# Two bad copies that the check must reject: one with TopMetal1 scaled too, one with Metal1's area term left as it was
KIT_FAULTS = $(TLDE_ROOT)/build/kit_faults
kit-check-faults:
	rm -rf $(KIT_FAULTS) && mkdir -p $(KIT_FAULTS)
	$(PYTHON) $(TLDE_ROOT)/scripts/kit_update.py --out $(KIT_FAULTS)/top_metal --top-metal 6
	$(PYTHON) $(TLDE_ROOT)/scripts/kit_update.py --out $(KIT_FAULTS)/unscaled
	first=$$(grep -m1 CPERSQDIST $(KIT_TECH_LEF)); sed -i "0,/CPERSQDIST/s|^.*CPERSQDIST.*$$|$$first|" $(KIT_FAULTS)/unscaled/sg13g2_tech.lef
	for copy in top_metal unscaled; do \
	    if $(PYTHON) $(TLDE_ROOT)/scripts/kit_update_check.py --kit $(KIT_FAULTS)/$$copy > $(KIT_FAULTS)/$$copy.log; then \
	        cat $(KIT_FAULTS)/$$copy.log; echo "kit-check-faults: the $$copy copy passed the check"; exit 1; fi; \
	    grep -q '^FAIL ' $(KIT_FAULTS)/$$copy.log || { cat $(KIT_FAULTS)/$$copy.log; exit 1; }; \
	    cat $(KIT_FAULTS)/$$copy.log; \
	done
	@echo "kit-check-faults: both bad copies rejected"

# Synthesis
# The netlist comes from the RTL alone. The database is made again from it when the technology LEF changes, since
# ORFS reads the LEF only at that last step.
$(FLOW_BUILD)/1_yosys.v: $(FLOW_BUILD)/synth.hash | $(KIT_FILES)
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(FLOW_BUILD)/orfs/reports/ihp-sg13g2/tlde/base/synth_stat.txt $(FLOW_BUILD)/synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@.tmp
	mv $@.tmp $@

# The netlist that sign-off and the floorplan read is Yosys's without ABC's buffers (flow/synth_netlist.tcl), and
# synth_stat.txt keeps Yosys's own count by unit, buffers included.
$(FLOW_BUILD)/synth_odb.hash: $(FLOW_BUILD)/1_yosys.v $(KIT_FILES) $(TLDE_ROOT)/flow/synth_netlist.tcl
$(FLOW_BUILD)/1_synth.odb: $(FLOW_BUILD)/synth_odb.hash
	$(ORFS) do-1_synth
	cd $(TLDE_ROOT) && SYNTH_ODB_IN=$(ORFS_RESULTS)/1_synth.odb openroad -no_init -no_splash -exit \
	    -log $(FLOW_BUILD)/1_synth_netlist.log flow/synth_netlist.tcl
	mv $(FLOW_BUILD)/1_synth.v.tmp $(FLOW_BUILD)/1_synth.v
	mv $@.tmp $@

# Floorplan, macros, pins and power grid
$(FLOW_BUILD)/floorplan.hash: $(FLOW_BUILD)/1_synth.odb
$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/floorplan.hash
	$(OPENROAD) -log $(FLOW_BUILD)/2_floorplan.log flow/floorplan.tcl

# Global and detailed placement
$(FLOW_BUILD)/place.hash: $(FLOW_BUILD)/2_floorplan.odb
$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/place.hash
	$(OPENROAD) -log $(FLOW_BUILD)/3_place.log flow/place.tcl

# Reports at the slow corner and the layout picture
report: $(FLOW_BUILD)/3_place.odb
	mkdir -p $(FLOW_BUILD)/reports
	$(OPENROAD) -log $(FLOW_BUILD)/reports/report.log flow/report.tcl

# Placed database against the floorplan
check-floorplan: $(FLOW_BUILD)/3_place.odb
	cd $(TLDE_ROOT) && CHECK_DB=$(FLOW_BUILD)/3_place.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Early sign-off on the placed database
early: $(FLOW_BUILD)/3_place.odb $(KIT_FILES)
	cd $(TLDE_ROOT) && signoff run signoff/tlde.toml --early $(FLOW_BUILD)/3_place.odb -j $(THREADS) --out build/signoff_early

clean-flow:
	rm -rf $(FLOW_BUILD)

# Clock tree, routing and final views
CTS_INPUTS = $(FLOW_BUILD)/3_place.odb $(FUNC_SDC) $(TLDE_ROOT)/flow/cts.tcl $(TLDE_ROOT)/flow/rc.tcl
ROUTE_INPUTS = $(FLOW_BUILD)/4_cts.odb $(FUNC_SDC) $(TLDE_ROOT)/flow/route.tcl $(TLDE_ROOT)/flow/rc.tcl
FINAL_INPUTS = $(FLOW_BUILD)/5_4_repair.odb $(FUNC_SDC) $(TLDE_ROOT)/flow/finish.tcl $(KIT_DIR)/IHP_rcx_patterns.rules
INPUTS_cts = $(CTS_INPUTS)
INPUTS_route = $(ROUTE_INPUTS)
INPUTS_final = $(FINAL_INPUTS)
CLOCK_DB ?= $(FLOW_BUILD)/6_final.odb
PYTHON_EXE ?= python3
GDS_FILES = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS)
# The SRAM layouts leave their bit-cell kit cells empty, as the platform allows.
GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

.PHONY: cts route final clock-report

cts: $(FLOW_BUILD)/4_cts.odb
route: $(FLOW_BUILD)/5_route.odb
final: $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/reports/final.png $(FLOW_BUILD)/reports/final_units.png

# Clock tree and timing repair after it
$(FLOW_BUILD)/cts.hash: $(FLOW_BUILD)/3_place.odb
$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/cts.hash
	$(OPENROAD) -log $(FLOW_BUILD)/4_cts.log flow/cts.tcl

# Global route, antenna repair and detailed route
$(FLOW_BUILD)/route.hash: $(FLOW_BUILD)/4_cts.odb
$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/route.hash
	$(OPENROAD) -log $(FLOW_BUILD)/5_route.log flow/route.tcl

# Fill, final database, DEF and netlist
$(FLOW_BUILD)/final.hash: $(FLOW_BUILD)/5_4_repair.odb $(KIT_FILES)
$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/final.hash
	$(OPENROAD) -log $(FLOW_BUILD)/6_final.log flow/finish.tcl

# GDS
# The technology file names its LEFs by absolute path, because KLayout reads relative ones from the DEF's folder and
# silently drops the vias when they miss.
# The ECO's layout (flow/eco.mk) is streamed the same way from its own folder.
define stream_gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	    --output $(1)/klayout.lyt --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	    --reference-dir $(1) --map-files $(PLATFORM_DIR)/sg13g2.map
	cd $(1) && GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN_NAME) \
	    -rd in_def=$(1)/6_final.def -rd in_files="$(GDS_FILES)" -rd seal_file="" \
	    -rd out_file=$(1)/6_final.tmp.gds -rd tech_file=$(1)/klayout.lyt \
	    -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py > $(1)/6_final_gds.log 2>&1
	mv $(1)/6_final.tmp.gds $(1)/6_final.gds
endef

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb $(TECH_LEF)
	$(call stream_gds,$(FLOW_BUILD))

# Picture of the routed layout, drawn from the GDS with the kit's layer colors
$(FLOW_BUILD)/reports/final.png: $(FLOW_BUILD)/6_final.gds
	mkdir -p $(@D)
	$(PYTHON_EXE) -c "import sys, klayout.lay as lay; view = lay.LayoutView(); view.load_layout(sys.argv[1]); \
	    view.load_layer_props(sys.argv[2]); view.max_hier(); view.zoom_fit(); view.save_image(sys.argv[3], 1600, 1080)" \
	    $< $(PLATFORM_DIR)/sg13g2.lyp $@

# Picture of the final database with cells colored by unit, as runs/ shows it
$(FLOW_BUILD)/reports/final_units.png: $(FLOW_BUILD)/6_final.odb $(TLDE_ROOT)/flow/final_picture.tcl $(TLDE_ROOT)/flow/picture.py
	$(OPENROAD) -log $(FLOW_BUILD)/reports/final_picture.log flow/final_picture.tcl

# clk_dsp insertion delay, skew and SRAM offsets on a database with the tree (CLOCK_DB, the final one by default)
CLOCK_LOG ?= $(FLOW_BUILD)/reports/clock_report.log
clock-report: $(CLOCK_DB)
	mkdir -p $(dir $(CLOCK_LOG))
	cd $(TLDE_ROOT) && CLOCK_DB=$(CLOCK_DB) CLOCK_LOG=$(CLOCK_LOG) $(if $(CLOCK_SPEF),CLOCK_SPEF=$(CLOCK_SPEF)) openroad -no_init -no_splash -threads $(THREADS) -exit \
	    -log $(CLOCK_LOG) scripts/clock_report.tcl

include $(TLDE_ROOT)/flow/repair.mk
