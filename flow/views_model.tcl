# Liberty timing model of tlde at one corner

# One corner a session
# With several corners loaded, every model gets the slow corner's clock-to-output, which hides hold misses at the top.
read_db $::env(VIEWS_DB)
foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }

# Parasitics
# Without a SPEF (VIEWS_SPEF empty) the wires are estimated from placement, which serves for an early model only.
if {$::env(VIEWS_SPEF) ne ""} {
    read_spef $::env(VIEWS_SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    puts "warning: no SPEF, timing model from placement estimates"
}

# Constraints
# The SDC is a run-time copy without set_driving_cell, since the model would count the clock port's driver into
# every arc, and the chip times its own drivers anyway.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

set corner $::env(VIEWS_CORNER)
set model $::env(VIEWS_BUILD)/tlde_$corner.lib
write_timing_model -library_name tlde_$corner -cell_name tlde $model.tmp
file rename -force $model.tmp $model
