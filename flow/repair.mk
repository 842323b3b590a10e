# Repair rounds on the routed database, each timed with sign-off's parasitics of the database it starts from
# Round 1 starts from detailed routing, round 2 from round 1. The placement estimates that time a round's changed nets
# read optimistic, so the second round repairs what sign-off's extraction of the first finds.
INPUTS_repair_parasitics = $(FLOW_BUILD)/5_route.odb $(TLDE_ROOT)/signoff/tlde.toml $(KIT_FILES)
INPUTS_repair2_parasitics = $(FLOW_BUILD)/5_3_repair.odb $(TLDE_ROOT)/signoff/tlde.toml $(KIT_FILES)
REPAIR_SCRIPTS = $(FUNC_SDC) $(TLDE_ROOT)/constraints/tlde_shift.sdc $(TLDE_ROOT)/flow/repair.tcl $(TLDE_ROOT)/flow/rc.tcl $(TLDE_ROOT)/flow/drive_buffers.tcl \
                 $(TLDE_ROOT)/flow/antenna.tcl $(TLDE_ROOT)/signoff/tlde.toml
INPUTS_repair = $(FLOW_BUILD)/5_route.odb $(FLOW_BUILD)/repair_parasitics/parasitics/slow_1p08V_125C.spef $(REPAIR_SCRIPTS)
INPUTS_repair2 = $(FLOW_BUILD)/5_3_repair.odb $(FLOW_BUILD)/repair2_parasitics/parasitics/slow_1p08V_125C.spef \
                 $(REPAIR_SCRIPTS)

.PHONY: repair

# Antenna rounds of a repair round (flow/antenna.tcl), each in an OpenROAD session of its own, at most two.
# The second runs only if the first leaves an antenna net; what the last leaves is sign-off's to judge.
define antenna_rounds
	cd $(TLDE_ROOT) && ANTENNA_INPUT=$(1)_route ANTENNA_OUTPUT=$(1)_antenna_1 \
	    openroad -no_init -no_splash -threads $(THREADS) -exit -log $(FLOW_BUILD)/$(1)_antenna_1.log flow/antenna.tcl
	cd $(TLDE_ROOT) && if [ "$$(cat $(FLOW_BUILD)/$(1)_antenna_1.antennas)" != 0 ]; then \
	    ANTENNA_INPUT=$(1)_antenna_1 ANTENNA_OUTPUT=$(1)_antenna_2 \
	    openroad -no_init -no_splash -threads $(THREADS) -exit -log $(FLOW_BUILD)/$(1)_antenna_2.log flow/antenna.tcl && \
	    cp $(FLOW_BUILD)/$(1)_antenna_2.odb $(FLOW_BUILD)/$(1).odb; \
	else cp $(FLOW_BUILD)/$(1)_antenna_1.odb $(FLOW_BUILD)/$(1).odb; fi
endef

repair: $(FLOW_BUILD)/5_4_repair.odb

# Sign-off's extraction of a routed database
$(FLOW_BUILD)/repair_parasitics.hash: $(FLOW_BUILD)/5_route.odb $(KIT_FILES)
$(FLOW_BUILD)/repair_parasitics/parasitics/slow_1p08V_125C.spef: $(FLOW_BUILD)/repair_parasitics.hash
	cd $(TLDE_ROOT) && signoff run signoff/tlde.toml --only parasitics -D layout=$(FLOW_BUILD)/5_route \
	    -j $(THREADS) --out $(FLOW_BUILD)/repair_parasitics

$(FLOW_BUILD)/repair2_parasitics.hash: $(FLOW_BUILD)/5_3_repair.odb $(KIT_FILES)
$(FLOW_BUILD)/repair2_parasitics/parasitics/slow_1p08V_125C.spef: $(FLOW_BUILD)/repair2_parasitics.hash
	cd $(TLDE_ROOT) && signoff run signoff/tlde.toml --only parasitics -D layout=$(FLOW_BUILD)/5_3_repair \
	    -j $(THREADS) --out $(FLOW_BUILD)/repair2_parasitics

# Electrical, setup, hold and antenna repair, then detailed route of the changed nets
$(FLOW_BUILD)/repair.hash: $(FLOW_BUILD)/repair_parasitics/parasitics/slow_1p08V_125C.spef
$(FLOW_BUILD)/5_3_repair.odb: $(FLOW_BUILD)/repair.hash
	cd $(TLDE_ROOT) && REPAIR_INPUT=5_route REPAIR_OUTPUT=5_3_repair \
	    REPAIR_PARASITICS=$(FLOW_BUILD)/repair_parasitics/parasitics \
	    openroad -no_init -no_splash -threads $(THREADS) -exit -log $(FLOW_BUILD)/5_3_repair.log flow/repair.tcl
	$(call antenna_rounds,5_3_repair)

$(FLOW_BUILD)/repair2.hash: $(FLOW_BUILD)/repair2_parasitics/parasitics/slow_1p08V_125C.spef
$(FLOW_BUILD)/5_4_repair.odb: $(FLOW_BUILD)/repair2.hash
	cd $(TLDE_ROOT) && REPAIR_INPUT=5_3_repair REPAIR_OUTPUT=5_4_repair \
	    REPAIR_PARASITICS=$(FLOW_BUILD)/repair2_parasitics/parasitics \
	    openroad -no_init -no_splash -threads $(THREADS) -exit -log $(FLOW_BUILD)/5_4_repair.log flow/repair.tcl
	$(call antenna_rounds,5_4_repair)
