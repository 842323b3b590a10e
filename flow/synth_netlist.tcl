# Synthesized netlist and database without ABC's buffers

read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach lib $::env(ADDITIONAL_LIBS) { read_liberty $lib }
read_db $::env(SYNTH_ODB_IN)
read_sdc constraints/tlde_func.sdc

# ABC's area script buffers every long net for its own delay model, and the floorplan removed those buffers again
# before anything else read the netlist. Removing them here keeps that netlist and counts the cells that reach the
# layout, since placement and repair buffer by real wire lengths.
set cells_before [llength [get_cells -hierarchical *]]
remove_buffers
set cells_after [llength [get_cells -hierarchical *]]
puts "synthesized cells: $cells_before with ABC's buffers, $cells_after without"
if {$cells_after >= $cells_before} { error "remove_buffers removed nothing; is the Liberty loaded?" }

write_verilog $::env(FLOW_BUILD)/1_synth.v.tmp
write_db $::env(FLOW_BUILD)/1_synth.odb.tmp
