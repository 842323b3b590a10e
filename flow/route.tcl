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
# the crowded lower layers. Metal3 keeps more of its tracks than the usual 0.5, because every net of a profile bank
# leaves its channel westward through a mouth 130 um tall, which overflowed on Metal3 and Metal5 at 0.5 and 0.15.
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-Metal5 0.1

# Channel mouths
# Every net of a channel leaves it through the mouth on the middle column's side, and a TopMetal1 stripe's via stack
# to the rails crosses the channel there. On the 1.1 core that stack stands 62 um inside the group 2 channel, and
# its tiles overflowed by one track on Metal3 and Metal5 (run r23). The wires there are straight horizontal bundles,
# so the mouths get their full horizontal tracks back.
set mouth_depth 200
foreach {master inner_side} {RM_IHPSG13_1P_512x64_c2_bm_bist east RM_IHPSG13_2P_512x32_c2_bm_bist west} {
    set outlines {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set box [$inst getBBox]
        lappend outlines [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
    }
    set outlines [lsort -real -index 1 $outlines]
    foreach lower [lrange $outlines 0 end-1] upper [lrange $outlines 1 end] {
        set bottom [lindex $lower 3]
        set top [lindex $upper 1]
        if {$top - $bottom < 50} continue
        if {$inner_side eq "west"} {
            set edge [lindex $lower 0]
            set region [list [expr {$edge - 40}] $bottom [expr {$edge + $mouth_depth}] $top]
        } else {
            set edge [lindex $lower 2]
            set region [list [expr {$edge - $mouth_depth}] $bottom [expr {$edge + 40}] $top]
        }
        foreach layer {Metal3 Metal5} {
            set_global_routing_region_adjustment $region -layer $layer -adjustment 0.0
        }
        puts "channel mouth [format {%.1f %.1f %.1f %.1f} {*}$region]: Metal3 and Metal5 unadjusted"
    }
}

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
