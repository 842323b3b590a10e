# tlde stages: ORFS synthesis, then our own OpenROAD stages under flow/
TLDE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
include $(TLDE_ROOT)/flow/config.mk

export FLOW_BUILD ?= $(TLDE_ROOT)/build/flow
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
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
PLACE_INPUTS = $(FLOW_BUILD)/2_floorplan.odb $(FUNC_SDC) $(TLDE_ROOT)/flow/place.tcl

.PHONY: synth floorplan place report check-floorplan early clean-flow FORCE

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

INPUTS_synth = $(SYNTH_INPUTS)
INPUTS_floorplan = $(FLOORPLAN_INPUTS)
INPUTS_place = $(PLACE_INPUTS)

# Synthesis
$(FLOW_BUILD)/1_synth.odb: $(FLOW_BUILD)/synth.hash
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_synth.odb $@.tmp
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/1_synth.v
	cp $(FLOW_BUILD)/orfs/reports/ihp-sg13g2/tlde/base/synth_stat.txt $(FLOW_BUILD)/synth_stat.txt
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
early: $(FLOW_BUILD)/3_place.odb
	cd $(TLDE_ROOT) && signoff run signoff/tlde.toml --early $(FLOW_BUILD)/3_place.odb --out build/signoff_early

clean-flow:
	rm -rf $(FLOW_BUILD)
