# Repair stage on the detailed-routed database, timed with sign-off's parasitics

# Design and libraries
# Each round reads the database that the last one wrote (REPAIR_INPUT) and sign-off's extraction of it.
set input $::env(FLOW_BUILD)/$::env(REPAIR_INPUT).odb
set output $::env(FLOW_BUILD)/$::env(REPAIR_OUTPUT)
read_db $input
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
set ::clock_tree_built 1
read_sdc constraints/tlde_func.sdc
source flow/rc.tcl
set banned_cells {sg13g2_mux4_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
set_dont_use $banned_cells
set reports $::env(FLOW_BUILD)/reports/$::env(REPAIR_OUTPUT)
file mkdir $reports

proc report_slack {stage} {
    puts [format "%s: slow setup WNS %.3f ns, TNS %.3f ns, %d endpoints; fast hold WNS %.3f ns" $stage \
        [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
        [sta::endpoint_violation_count max] [sta::worst_slack -min -corner fast]]
}

proc count_violators {} {
    set counts {}
    foreach check {slew capacitance fanout} {
        lappend counts [sta::max_${check}_violation_count]
    }
    return $counts
}

# Routing settings of the route stage
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.05

# Sign-off parasitics
# Placement estimates are made first, so that the resizer has a source for the nets it changes. Every routed net then
# takes sign-off's extraction with the updated rules.
# Global-route estimates can't be used here, because the stored guides of some nets no longer reach every pin after
# detailed routing (RSZ-0074).
estimate_parasitics -placement
set parasitics $::env(REPAIR_PARASITICS)
read_spef -corner slow $parasitics/slow_1p08V_125C.spef
read_spef -corner fast $parasitics/fast_1p32V_m40C.spef
report_checks -path_delay max -corner slow -group_path_count 10 -digits 3 > $reports/repair_setup_slow_before.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/repair_electrical_before.rpt
report_slack "routed"

# Snapshot of cells and connections
# Nets whose pins change or move lose their wires before rerouting, so the snapshot is taken ahead of any repair.
set block [ord::get_db_block]
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { $iterm getName }]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { dict set nets_before [$net getName] [net_pins $net] }
}

# Incremental global route
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
unset_dont_touch $clock_gates
global_route -start_incremental

# Buffers at macro inputs
# A macro input wired along the pin edge from a register further down the channel reaches the SRAM's 0.595 ns pin
# limit (0.38 ns at the fast corner) long before a cell limit, and a buffer that repair_design puts somewhere on the
# net doesn't shorten the last stretch. Each such pin gets a buf_2 12 um out from the pin, just past the 10 um keep-out.
# The threshold is the extracted slow-corner slew, set low enough to cover the fast corner's limit too.
set macro_slew_threshold 0.40
set macro_buffer_offset 12.0
# Every pin is judged before any buffer goes in. A buffer changes its net, which then loses the extracted values, so a
# second macro pin on the same net would read short and be skipped.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set outline [$inst getBBox]
    set bottom [ord::dbu_to_microns [$outline yMin]]
    set top [ord::dbu_to_microns [$outline yMax]]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [sta::find_pin [$iterm getName]]
        if {[get_property $pin slew_max] <= $macro_slew_threshold} continue
        lassign [$iterm getAvgXY] found x y
        set x [ord::dbu_to_microns $x]
        set y [ord::dbu_to_microns $y]
        if {$y - $bottom < $top - $y} {
            set y [expr {$bottom - $macro_buffer_offset}]
        } else {
            set y [expr {$top + $macro_buffer_offset}]
        }
        lappend macro_pins [list $pin $x $y]
    }
}
set macro_buffers 0
foreach entry $macro_pins {
    lassign $entry pin x y
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin -location [list $x $y] \
        -buffer_name macro_input_$macro_buffers -net_name macro_input_net_$macro_buffers
    incr macro_buffers
}
puts "macro input buffers: $macro_buffers"

# Electrical and setup repair
# The nets that repair changes are timed from placement estimates, which read optimistic once routed: in run r17 two
# repaired nets came out at 2.58 ns of slew against 2.507 and one at 328 fF against 300. So the repair keeps 10% in
# hand on both.
set start [clock seconds]
repair_design -slew_margin 10 -cap_margin 10
puts "repair_design: [expr {[clock seconds] - $start}] s, slew and capacitance violators left [sta::max_slew_violation_count], [sta::max_capacitance_violation_count]"

# Drivers of detoured nets, and of nets near their limit (flow/drive_buffers.tcl)
source flow/drive_buffers.tcl
report_check_types -max_slew -max_capacitance -violators > $reports/repair_electrical_design.rpt
set index [insert_drive_buffers $reports/repair_near_limit.rpt 10 repair_drive]
puts "drive buffers: $index; slew and capacitance violators left [sta::max_slew_violation_count], [sta::max_capacitance_violation_count]"

# A drive buffer takes every load of its net, up to 12 in run r17, over the Liberty fanout limit of 8. A second
# pass of repair_design splits those loads.
if {$index} {
    repair_design -slew_margin 10 -cap_margin 10
    puts "fanout violators left [sta::max_fanout_violation_count]"
}

# Setup repair
set start [clock seconds]
repair_timing -setup -setup_margin 0.1 -repair_tns 100
puts "setup repair: [expr {[clock seconds] - $start}] s"

# Buffers at the scan inputs
# Each scan input meets its chain's AND gate right at the pin, and once repair has taken the buffers off those nets
# sign-off finds the ports driving logic directly. Each gets a buf_4 beside its pin, ahead of hold repair.
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {![string match {scan_in\[*} [$bterm getName]] || $net eq "NULL"} continue
    set direct 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$master isSequential] && ![$master isBlock] && ![string match sg13g2_buf_* [$master getName]]} { set direct 1 }
    }
    if {!$direct} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
        -location [list $x $y] -buffer_name port_input_$port_buffers -net_name port_input_net_$port_buffers
    incr port_buffers
}
puts "input port buffers: $port_buffers"

# Hold repair in func
# A margin of 0.03 ns left nothing at sign-off, because repaired nets are timed here from placement estimates.
set start [clock seconds]
repair_timing -hold -hold_margin 0.08
report_slack "func repair"

# Hold repair in shift
# The shift constraints are read over the functional ones. Redefining the clocks drops the clock-to-clock exceptions,
# but the case analysis on the scan pins and the reset ports' hold exceptions stay and are removed by hand.
# sta::network_changed_non_sdc is never called here, because it drops the annotated parasitics.
unset_case_analysis [get_ports {scan_en scan_mode scan_in[*]}]
unset_path_exceptions -hold -from [get_ports {rst_dsp_n rst_cfg_n}]
read_sdc constraints/tlde_shift.sdc
puts [format "shift: fast hold WNS %.3f ns" [sta::worst_slack -min -corner fast]]

# The scan inputs' AND gates are constant in func, so only shift sees their wires. In run r17 two of them drove
# 382 fF against 300.
repair_design -slew_margin 10 -cap_margin 10
set index [insert_drive_buffers $reports/repair_near_limit_shift.rpt 10 repair_shift_drive]
puts "shift: drive buffers $index; slew and capacitance violators left [sta::max_slew_violation_count], [sta::max_capacitance_violation_count]"
repair_timing -hold -hold_margin 0.08
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $reports/repair_hold_shift.rpt
puts [format "shift repair: fast hold WNS %.3f ns" [sta::worst_slack -min -corner fast]]

unset_case_analysis [get_ports {scan_en scan_mode}]
read_sdc constraints/tlde_func.sdc
puts "hold repair: [expr {[clock seconds] - $start}] s"
report_slack "func again"

# Detailed placement of new and resized cells
# Every cell that kept its master and place is locked, so only repair cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
    if {[lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Wires of changed nets
# A net loses its wire when it is new, its pin list changed, or one of its cells was added, moved or resized.
set changed_cells [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} { dict set changed_cells $name 1 }
}
set rerouted 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        if {$changed} break
        set changed [dict exists $changed_cells [[$iterm getInst] getName]]
    }
    if {$changed} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "cells added, moved or resized: [dict size $changed_cells]; nets to reroute: $rerouted"

global_route -end_incremental -congestion_report_file $reports/repair_congestion.rpt
global_connect
set_dont_touch $clock_gates
foreach cell $banned_cells {
    set count [llength [get_cells -quiet -hierarchical -filter "ref_name == $cell" *]]
    if {$count} { error "$count instances of the banned $cell" }
}

# Detailed route
set start [clock seconds]
detailed_route -output_drc $reports/repair_route_drc.rpt -drc_report_iter_step 10 -verbose 1
puts "detailed route: [expr {[clock seconds] - $start}] s"
global_connect
set stream [open $reports/repair_route_drc.rpt]
set drc_count [regexp -all {violation type} [read $stream]]
close $stream

# Results
# Nets that the repair made or changed are timed from placement estimates here, the rest from sign-off's extraction.
# Antenna diodes come in the next stage (flow/antenna.tcl), in a session of its own.
report_checks -path_delay max -corner slow -group_path_count 10 -digits 3 > $reports/repair_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $reports/repair_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/repair_electrical.rpt
puts [format "repair: slow setup WNS %.3f ns, TNS %.3f ns; fast hold WNS %.3f ns; slew, cap, fanout violators %s;\
    routing DRC %d" [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast] [join [count_violators] ", "] $drc_count]

write_db ${output}_route.odb.tmp
file rename -force ${output}_route.odb.tmp ${output}_route.odb
