# Repair round on the routed database, timed with sign-off's parasitics
REPAIR_SIGNOFF = $(FLOW_BUILD)/repair_parasitics
export REPAIR_PARASITICS = $(REPAIR_SIGNOFF)/parasitics

INPUTS_repair_parasitics = $(FLOW_BUILD)/5_route.odb $(TLDE_ROOT)/signoff/tlde.toml
INPUTS_repair = $(FLOW_BUILD)/5_route.odb $(FUNC_SDC) $(TLDE_ROOT)/constraints/tlde_shift.sdc \
                $(TLDE_ROOT)/flow/repair.tcl $(TLDE_ROOT)/flow/rc.tcl $(TLDE_ROOT)/signoff/tlde.toml

.PHONY: repair

repair: $(FLOW_BUILD)/5_3_repair.odb

# Sign-off's extraction of the routed database
$(FLOW_BUILD)/repair_parasitics.hash: $(FLOW_BUILD)/5_route.odb
$(REPAIR_PARASITICS)/slow_1p08V_125C.spef: $(FLOW_BUILD)/repair_parasitics.hash
	cd $(TLDE_ROOT) && signoff run signoff/tlde.toml --only parasitics -D layout=$(FLOW_BUILD)/5_route \
	    -j $(THREADS) --out $(REPAIR_SIGNOFF)

# Electrical, setup, hold and antenna repair, then detailed route of the changed nets
$(FLOW_BUILD)/repair.hash: $(REPAIR_PARASITICS)/slow_1p08V_125C.spef
$(FLOW_BUILD)/5_3_repair.odb: $(FLOW_BUILD)/repair.hash
	$(OPENROAD) -log $(FLOW_BUILD)/5_3_repair.log flow/repair.tcl
