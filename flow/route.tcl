# Routing stage: global route, antenna repair, detailed route

# Design and libraries
read_db $::env(FLOW_BUILD)/4_cts.odb
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
set ::clock_tree_built 1
read_sdc constraints/tlde_func.sdc
source flow/rc.tcl
set_dont_use {sg13g2_mux4_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

proc report_slack {stage} {
    puts [format "%s: slow setup WNS %.3f ns, TNS %.3f ns; fast hold WNS %.3f ns" $stage \
        [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
        [sta::worst_slack -min -corner fast]]
}

# Global route
# Clock nets stay on Metal3 to Metal5, as the tree was built for. Reducing Metal2 keeps the detailed router out of
# the crowded lower layers. The horizontal layers keep more of their tracks than the usual 0.5, because every net of
# a profile bank leaves its channel westward through a mouth 130 um tall. That mouth overflowed on Metal3 and Metal5
# at 0.5 and 0.15, and on the 1.1 core at 0.2 and 0.1 it was still one track short in 11 tiles next to the TopMetal1
# via stacks 58 um inside the group 2 channel (run r23). Both layers are below 30% used over the block.
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.05

global_route -congestion_report_file $reports/congestion.rpt -verbose
write_db $::env(FLOW_BUILD)/5_1_grt.odb

estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 10 -digits 3 > $reports/grt_setup_slow.rpt
report_slack "global route"

# Repair on routed wires
# Nets whose pins lie on both sides of a macro stack detour around it, which placement estimates can't see (a nor4_1
# in the combiner took 5.2 ns). The clock gates are freed for the repair as in the earlier stages.
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
unset_dont_touch $clock_gates
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 50
repair_timing -hold -hold_margin 0.03
set_case_analysis 0 [get_ports scan_en]
sta::network_changed_non_sdc
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
global_connect
set_dont_touch $clock_gates
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 10 -digits 3 > $reports/grt_repair_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $reports/grt_repair_hold_fast.rpt
report_slack "global route after repair"
write_db $::env(FLOW_BUILD)/5_1_repair.odb

# Antennas
# The repair places its diodes legally and reroutes their nets itself.
repair_antennas -iterations 5 -ratio_margin 10
check_placement -verbose
check_antennas -report_file $reports/antenna_grt.rpt
global_connect
write_db $::env(FLOW_BUILD)/5_2_antenna.odb

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 10 -verbose 1
check_antennas -report_file $reports/antenna_route.rpt

write_db $::env(FLOW_BUILD)/5_route.odb
