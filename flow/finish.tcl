# Final stage: fill, supplies, final database, DEF and netlist, then extracted timing at both corners

# Design and libraries
read_db $::env(FLOW_BUILD)/5_4_repair.odb
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
set ::clock_tree_built 1
read_sdc constraints/tlde_func.sdc
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

# Fill
# Plain fill only. Decap cells break the kit's Metal1 spacing rule (M1.b) here.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose

# Supplies
global_connect
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
    }
}
if {$unconnected} { error "$unconnected supply pins are unconnected" }

# Net names
# A net named like an instance (the clock trunk's buffers and their outputs) reads in a SPEF as a pin of that
# instance, so its coupling is lost. Such nets get a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
puts "nets renamed: $renamed"

# Final views
# They are written before extraction, which drops the router's patches from the database.
write_db $::env(FLOW_BUILD)/6_final.odb.tmp
write_def $::env(FLOW_BUILD)/6_final.def
write_verilog $::env(FLOW_BUILD)/6_final.v

# Extracted timing
# The parasitics are read once for each corner, so that each corner's hold sees its own annotation.
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $::env(KIT_DIR)/IHP_rcx_patterns.rules
write_spef $::env(FLOW_BUILD)/6_final.spef
read_spef -corner slow $::env(FLOW_BUILD)/6_final.spef
read_spef -corner fast $::env(FLOW_BUILD)/6_final.spef
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/final_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/final_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
puts [format "final: slow setup WNS %.3f ns, TNS %.3f ns; fast hold WNS %.3f ns" [sta::worst_slack -max -corner slow] \
    [sta::total_negative_slack -max -corner slow] [sta::worst_slack -min -corner fast]]

file rename -force $::env(FLOW_BUILD)/6_final.odb.tmp $::env(FLOW_BUILD)/6_final.odb
