# Liberty timing model of tlde at one corner

# One corner a session
# With several corners loaded, every model gets the slow corner's clock-to-output, which hides hold misses at the top.
# So each session loads the cell views, the SPEF and the model of exactly one corner.
read_db $::env(VIEWS_DB)
foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_spef $::env(VIEWS_SPEF)

# Constraints
# The SDC is a run-time copy without set_driving_cell and set_load. The model would count the clock port's driver
# into every arc and add the output load to every table entry, and the chip times its own drivers and loads.
read_sdc $::env(VIEWS_SDC)

set corner $::env(VIEWS_CORNER)
set model $::env(VIEWS_BUILD)/tlde_$corner.lib
write_timing_model -library_name tlde_$corner -cell_name tlde $model.tmp
file rename -force $model.tmp $model
puts "tlde_$corner.lib written from [file tail $::env(VIEWS_SPEF)]"
