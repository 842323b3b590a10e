# Kit-update ECO pass on a routed database, timed with sign-off's parasitics of the updated rules

# Design and libraries
read_db $::env(ECO_START)
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
set ::clock_tree_built 1
read_sdc constraints/tlde_func.sdc
set pass eco$::env(ECO_PASS)
set out $::env(ECO_OUT)
set reports $::env(ECO_BUILD)/reports
file mkdir $reports
set block [ord::get_db_block]

set stream [open $::env(KIT_DIR)/banned_cells.txt]
set banned_cells [string trim [read $stream]]
close $stream
if {[llength $banned_cells] == 0} { error "no banned cells in $::env(KIT_DIR)/banned_cells.txt" }
set_dont_use $banned_cells

proc report_slack {stage} {
    puts [format "%s: slow setup WNS %.3f ns, TNS %.3f ns, %d endpoints; fast hold WNS %.3f ns; slew, cap violators %d, %d" \
        $stage [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
        [sta::endpoint_violation_count max] [sta::worst_slack -min -corner fast] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Wire estimates with the kit update
# rc.tcl gives the platform's layer values sign-off's corner spread. They are set again with the update's 10% on top,
# for the nets that the ECO makes or changes.
source flow/rc.tcl
set kit_factor 1.10
set ::rc_factors [dict map {corner factor} $::rc_factors { expr {$factor * $kit_factor} }]
set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*\S)\s*$} $line -> command arguments]} { corner_rc $command $arguments }
}
close $stream

# Routing settings of the route stage
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-Metal5 0.1

# Fill comes out and goes back in once the ECO is routed
remove_fillers

# Sign-off parasitics of the updated rules
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_PARASITICS)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_PARASITICS)/fast_1p32V_m40C.spef
report_checks -path_delay max -corner slow -group_path_count 10 -digits 3 > $reports/${pass}_setup_slow_before.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $reports/${pass}_hold_fast_before.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${pass}_electrical_before.rpt
report_slack "start of $pass"

# Snapshot of cells and connections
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

set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
unset_dont_touch $clock_gates
global_route -start_incremental

# Banned instances
# A small delay cell becomes the slowest one, which has the same pins. A 4-input mux becomes two levels of 2-input
# muxes at its place, and detailed placement makes room for them.
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set mux_master [[ord::get_db] findMaster sg13g2_mux2_1]
proc add_mux {name x y inputs select output} {
    set inst [odb::dbInst_create $::block $::mux_master $name]
    foreach pin {A0 A1} net $inputs { [$inst findITerm $pin] connect $net }
    [$inst findITerm S] connect $select
    [$inst findITerm X] connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $banned_cells} continue
    if {[string match sg13g2_dlygate4sd* $master]} {
        $inst swapMaster $delay_master
    } elseif {$master eq "sg13g2_mux4_1"} {
        set name [$inst getName]
        lassign [$inst getLocation] x y
        set pins [dict create]
        foreach pin {A0 A1 A2 A3 S0 S1 X} { dict set pins $pin [[$inst findITerm $pin] getNet] }
        odb::dbInst_destroy $inst
        set low [odb::dbNet_create $block ${name}_low_net]
        set high [odb::dbNet_create $block ${name}_high_net]
        add_mux ${name}_low $x $y [list [dict get $pins A0] [dict get $pins A1]] [dict get $pins S0] $low
        add_mux ${name}_high $x $y [list [dict get $pins A2] [dict get $pins A3]] [dict get $pins S0] $high
        add_mux ${name}_out $x $y [list $low $high] [dict get $pins S1] [dict get $pins X]
    } else {
        error "no replacement for the banned $master ([$inst getName])"
    }
    incr swapped
}
puts "banned instances replaced: $swapped"

# Buffers at macro inputs
# As in the repair stage, every pin is judged before any buffer goes in, and each pin over the threshold gets a buf_2
# 12 um out from its edge. Pins that the repair stage buffered read well below it.
set macro_slew_threshold 0.40
set macro_buffer_offset 12.0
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
        -buffer_name ${pass}_macro_input_$macro_buffers -net_name ${pass}_macro_input_net_$macro_buffers
    incr macro_buffers
}
puts "macro input buffers: $macro_buffers"

# Slew and capacitance repair
# As in the repair stage, 10% of both limits is kept in hand for the nets that are timed from estimates.
set start [clock seconds]
repair_design -slew_margin 10 -cap_margin 10
puts "repair_design: [expr {[clock seconds] - $start}] s"
report_slack "repair_design"

# Drivers of detoured nets, and of nets near their limit (flow/drive_buffers.tcl)
# In run r19 a register that read just under its 300 fF limit before pass 2 read 317 fF once its neighbours had
# been rerouted, so drivers within 10% of a limit get a buffer too.
source flow/drive_buffers.tcl
report_check_types -max_slew -max_capacitance -violators > $reports/${pass}_electrical_design.rpt
set index [insert_drive_buffers $reports/${pass}_near_limit.rpt 10 ${pass}_drive]
puts "drive buffers: $index"
# A drive buffer takes every load of its net, which can be more than the Liberty fanout limit of 8.
if {$index} {
    repair_design -slew_margin 10 -cap_margin 10
    puts "fanout violators left [sta::max_fanout_violation_count]"
}
report_slack "drive buffers"

# Setup repair
# The margin covers the changed nets, which are timed from estimates until sign-off extracts them.
set start [clock seconds]
repair_timing -setup -setup_margin 0.15 -repair_tns 100
puts "setup repair: [expr {[clock seconds] - $start}] s"
report_slack "setup repair"

# Hold repair in func
set start [clock seconds]
repair_timing -hold -hold_margin 0.08
report_slack "func hold repair"

# Hold repair in shift
# As in the repair stage, the shift constraints are read over the functional ones, and the case analysis on the scan
# pins and the reset ports' hold exceptions are removed by hand. sta::network_changed_non_sdc is never called,
# because it drops the annotated parasitics.
unset_case_analysis [get_ports {scan_en scan_mode scan_in[*]}]
unset_path_exceptions -hold -from [get_ports {rst_dsp_n rst_cfg_n}]
read_sdc constraints/tlde_shift.sdc
puts [format "shift: fast hold WNS %.3f ns" [sta::worst_slack -min -corner fast]]
# The scan inputs' AND gates are constant in func, so only shift sees their wires.
set index [insert_drive_buffers $reports/${pass}_near_limit_shift.rpt 10 ${pass}_shift_drive]
puts "shift: drive buffers $index; slew and capacitance violators left [sta::max_slew_violation_count], [sta::max_capacitance_violation_count]"
repair_timing -hold -hold_margin 0.08
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $reports/${pass}_hold_shift.rpt
puts [format "shift repair: fast hold WNS %.3f ns" [sta::worst_slack -min -corner fast]]

unset_case_analysis [get_ports {scan_en scan_mode}]
read_sdc constraints/tlde_func.sdc
puts "hold repair: [expr {[clock seconds] - $start}] s"
report_slack "func again"

# Detailed placement of new and resized cells
# Every cell that kept its master and place is locked, so only the ECO's cells move.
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
set removed [llength [lmap name [dict keys $cells_before] { if {[$block findInst $name] ne "NULL"} continue; set name }]]
puts "cells added, moved or resized: [dict size $changed_cells]; removed: $removed; nets to reroute: $rerouted"

global_route -end_incremental -congestion_report_file $reports/${pass}_congestion.rpt
global_connect
set_dont_touch $clock_gates
foreach cell $banned_cells {
    set count [llength [get_cells -quiet -hierarchical -filter "ref_name == $cell" *]]
    if {$count} { error "$count instances of the banned $cell" }
}

# Detailed route
set start [clock seconds]
detailed_route -output_drc $reports/${pass}_route_drc.rpt -drc_report_iter_step 10 -verbose 1
puts "detailed route: [expr {[clock seconds] - $start}] s"

# Antennas
# Rerouted long nets can break a ratio again. Each round adds diodes and routes their nets once more.
set round 0
while {[check_antennas -report_file $reports/${pass}_antenna_$round.rpt] && $round < 2} {
    incr round
    repair_antennas -iterations 5 -ratio_margin 10
    global_connect
    detailed_route -output_drc $reports/${pass}_route_drc_$round.rpt -verbose 1
}
set antenna_nets [check_antennas -report_file $reports/${pass}_antenna.rpt]
write_db ${out}_route.odb
set drc_report [expr {$round ? "$reports/${pass}_route_drc_$round.rpt" : "$reports/${pass}_route_drc.rpt"}]
set stream [open $drc_report]
set drc_count [regexp -all {violation type} [read $stream]]
close $stream

# Fill
# Plain fill only, as in the final stage.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose

# Supplies
global_connect
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
    }
}
if {$unconnected} { error "$unconnected supply pins are unconnected" }

# Net names
# A net named like an instance reads in a SPEF as a pin of that instance, so it gets a suffix as in the final stage.
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
puts "nets renamed: $renamed"

# ECO views
# They are written before extraction, which drops the router's patches from the database.
write_db $out.odb.tmp
write_def $out.def
write_verilog $out.v

# Extracted timing with the updated rules
# The raw extraction is nominal. Each corner reads it with sign-off's spread in its C_UNIT, as sign-off does.
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $::env(KIT_DIR)/IHP_rcx_patterns.rules
write_spef $out.spef
set stream [open $out.spef]
set spef [read $stream]
close $stream
foreach {corner factor} {slow 1.12 fast 0.88} {
    set stream [open ${out}_$corner.spef w]
    puts -nonewline $stream [regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $factor PF"]
    close $stream
    read_spef -corner $corner ${out}_$corner.spef
}
unset spef
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/${pass}_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/${pass}_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${pass}_electrical.rpt
report_slack "$pass, extracted"
puts "antenna nets $antenna_nets after $round antenna rounds; routing DRC $drc_count"

file rename -force $out.odb.tmp $out.odb
