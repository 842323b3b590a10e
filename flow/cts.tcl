# Clock tree stage: clk_dsp trunk, leaf gates and early SRAM branch, stock tree below, timing repair after the tree

# Design and libraries
read_db $::env(FLOW_BUILD)/3_place.odb
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_sdc constraints/tlde_func.sdc
source flow/rc.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
# Clock nets are routed on Metal3 to Metal5. Their estimates take the mean of Metal3 and Metal4, which put the tree's
# arrivals closest to those after global routing.
corner_rc set_wire_rc {-clock -resistance 1.09e-3 -capacitance 1.75e-4}
set banned_cells {sg13g2_mux4_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
set_dont_use $banned_cells

set block [ord::get_db_block]
set port_net [[$block findBTerm clk_dsp] getNet]
set big_buffer [[ord::get_db] findMaster sg13g2_buf_16]
proc um {value} { return [expr {round($value * 1000)}] }

# Chain of buffers
# Places one buffer at each point (um), each driving the next, and returns the last net. A net never takes its
# buffer's name, because a SPEF reader then takes the net's internal nodes for that instance's pins.
proc buffer_chain {input points name master} {
    set block [ord::get_db_block]
    set index 0
    foreach point $points {
        set buffer [odb::dbInst_create $block $master "${name}_$index"]
        set output [odb::dbNet_create $block "${name}_net_$index"]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $input
        [$buffer findITerm X] connect $output
        $buffer setLocation [um [lindex $point 0]] [um [lindex $point 1]]
        $buffer setPlacementStatus PLACED
        set input $output
        incr index
    }
    return $input
}

# Points every step um along a Manhattan path, first along x unless upright is set, ending at the target
proc path_points {from to step {upright 0}} {
    lassign $from x0 y0
    lassign $to x1 y1
    set corner [expr {$upright ? [list $x0 $y1] : [list $x1 $y0]}]
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set first [expr {$upright ? abs($y1 - $y0) : abs($x1 - $x0)}]
    set count [expr {max(1, round($length / $step))}]
    set points {}
    for {set i 1} {$i <= $count} {incr i} {
        set distance [expr {$length * $i / $count}]
        if {$distance <= $first} {
            set fraction [expr {$first > 0 ? $distance / $first : 1.0}]
            lappend points [list [expr {$x0 + ([lindex $corner 0] - $x0) * $fraction}] \
                [expr {$y0 + ([lindex $corner 1] - $y0) * $fraction}]]
        } else {
            set fraction [expr {($distance - $first) / ($length - $first)}]
            lappend points [list [expr {[lindex $corner 0] + ($x1 - [lindex $corner 0]) * $fraction}] \
                [expr {[lindex $corner 1] + ($y1 - [lindex $corner 1]) * $fraction}]]
        }
    }
    return $points
}

# SRAM clock pins off the tree
# The 12 macro clock pins go on their own net before the tree is built, so the builder neither balances them against
# the flip-flops nor counts them in a leaf cluster. They come back on the early branch below.
set sram_pins {}
foreach iterm [$port_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { lappend sram_pins $iterm }
}
if {[llength $sram_pins] != 12} { error "expected 12 SRAM clock pins on clk_dsp, found [llength $sram_pins]" }
foreach iterm $sram_pins { $iterm disconnect }

# Clock gates down to the leaves
# A gate that drives a whole register bank sits high in the tree, and its clock pin then arrives up to 0.9 ns before
# the flip-flops. Each clk_dsp gate is cloned so that every copy serves one leaf cluster of at most 8 flip-flops, which
# puts the gates just above the leaves. The clusters come from splitting the sinks in halves along the longer side.
# The gate itself is too weak for a cluster (1.3 ns of slew at the slow corner), so each drives one leaf buffer.
proc leaf_clusters {sinks} {
    set count [llength $sinks]
    if {$count <= 8} { return [list $sinks] }
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $sinks]
    set half [expr {8 * ((($count + 7) / 8 + 1) / 2)}]
    return [concat [leaf_clusters [lrange $sorted 0 [expr {$half - 1}]]] [leaf_clusters [lrange $sorted $half end]]]
}

# A dont_touch gate refuses any change to its pins (ODB-0370), so the flag is lifted here and set again after the tree.
unset_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set leaf_master [[ord::get_db] findMaster sg13g2_buf_4]
set clones 0
foreach iterm [$port_net getITerms] {
    set gate [$iterm getInst]
    if {[$gate getMaster] ne $gate_master} continue
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach sink [$gated_net getITerms] {
        if {[$sink isInputSignal]} { lappend sinks [list $sink {*}[lrange [$sink getAvgXY] 1 2]] }
    }
    set index 0
    foreach cluster [leaf_clusters $sinks] {
        set owner $gate
        set net $gated_net
        if {$index} {
            set owner [odb::dbInst_create $block $gate_master "[$gate getName]_$index"]
            foreach pin {GATE SCE CLK} { [$owner findITerm $pin] connect [[$gate findITerm $pin] getNet] }
            set net [odb::dbNet_create $block "[$gated_net getName]_$index"]
            $net setSigType CLOCK
            [$owner findITerm GCLK] connect $net
            incr clones
        }
        set x 0
        set y 0
        foreach sink $cluster {
            lassign $sink pin sink_x sink_y
            if {$index} {
                $pin disconnect
                $pin connect $net
            }
            incr x $sink_x
            incr y $sink_y
        }
        set leaf [odb::dbInst_create $block $leaf_master "[$owner getName]_leaf"]
        set feed [odb::dbNet_create $block "[$net getName]_leaf"]
        $feed setSigType CLOCK
        [$owner findITerm GCLK] disconnect
        [$owner findITerm GCLK] connect $feed
        [$leaf findITerm A] connect $feed
        [$leaf findITerm X] connect $net
        foreach inst [list $owner $leaf] {
            $inst setLocation [expr {$x / [llength $cluster]}] [expr {$y / [llength $cluster]}]
            $inst setPlacementStatus PLACED
        }
        incr index
    }
}
puts "clock gate copies: $clones"

# Trunk
# clk_dsp enters at the south-west corner. An input buffer and a chain of buf_16 run east along the south edge and
# then north up the middle column to the center tap, at the mean position of the sinks.
set sinks [$port_net getITerms]
set sum_x 0
set sum_y 0
foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
}
set center [list [expr {$sum_x / [llength $sinks] / 1000.0}] [expr {$sum_y / [llength $sinks] / 1000.0}]]
set pin_box [[$block findBTerm clk_dsp] getBBox]
set entry [list 12.0 [expr {[$pin_box yMin] / 1000.0}]]
set trunk_step 600
set sram_step 1000
set trunk_points [concat [list $entry] [path_points $entry $center $trunk_step]]
set center_net [buffer_chain $port_net $trunk_points clk_dsp_trunk $big_buffer]
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $center_net
}
puts [format "center tap at %.0f, %.0f um after %d trunk buffers" {*}$center [llength $trunk_points]]

# Early SRAM branch
# It leaves the trunk right after the input buffer and follows it with longer steps to a split point in the middle
# column, level with the middle of the stacks, then sends one arm into each SRAM channel. The four arms are within
# 100 um of each other, and a buf_8 in each channel drives its two or four clock pins.
set branch_net [[[$block findInst clk_dsp_trunk_0] findITerm X] getNet]
set split [list [lindex $center 0] 1040.0]
set split_net [buffer_chain $branch_net [path_points $entry $split $sram_step] clk_dsp_sram $big_buffer]
set channels {}
foreach iterm $sram_pins {
    lassign [$iterm getAvgXY] found x y
    set side [expr {$x < [um [lindex $split 0]] ? "west" : "east"}]
    set level [expr {$y < [um [lindex $split 1]] ? "low" : "high"}]
    dict lappend channels ${side}_$level [list $iterm $x $y]
}
set driver [[ord::get_db] findMaster sg13g2_buf_8]
foreach {channel pins} $channels {
    set xs [lmap pin $pins { lindex $pin 1 }]
    set ys [lmap pin $pins { lindex $pin 2 }]
    set target [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2000.0}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2000.0}]]
    set points [path_points $split $target $sram_step 1]
    set arm_net [buffer_chain $split_net [lrange $points 0 end-1] clk_dsp_sram_$channel $big_buffer]
    set channel_net [buffer_chain $arm_net [lrange $points end end] clk_dsp_sram_${channel}_pins $driver]
    foreach pin $pins { [lindex $pin 0] connect $channel_net }
    puts [format "SRAM channel %s: %d pins, arm of %d buffers" $channel [llength $pins] [llength $points]]
}

# Stock tree below the center tap
# Leaf clusters of 8 keep the Liberty fanout limit. Only the center tap and clk_cfg's nets are listed, so the builder
# leaves the trunk, the SRAM branch and the gates' leaf buffers as they are.
set tree_nets [list [$center_net getName] clk_cfg]
foreach iterm [[[$block findBTerm clk_cfg] getNet] getITerms] {
    if {[[$iterm getInst] getMaster] eq $gate_master} { lappend tree_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName] }
}
clock_tree_synthesis -clk_nets $tree_nets -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 300 -repair_clock_nets -apply_ndr none -dont_use_dummy_load
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

# Balance by delay buffers
# The builder gives the gates a tree of their own, some levels shallower than the flip-flops' tree, so the gated
# flip-flops come early and the gates earlier still. Buffers go ahead of that tree's root while the skew over
# flip-flops and gates falls. Then the SRAM offset is set, with buffers at the head of the SRAM branch when it is
# early, or on the trunk just after the branch leaves when it is late.
proc clock_figures {} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set flops {}
    foreach pin [all_registers -clock clk_dsp -edge_triggered -clock_pins] {
        if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} { lappend flops [rise_arrival $pin] }
    }
    set gates [lmap cell [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *] {
        rise_arrival [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    }]
    set gates [lsearch -all -inline -not $gates {}]
    set sram [lmap pin $::sram_pins { rise_arrival [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] }]
    set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    set sinks [concat $flops $gates]
    return [dict create mean $mean max [tcl::mathfunc::max {*}$sinks] \
        skew [expr {[tcl::mathfunc::max {*}$sinks] - [tcl::mathfunc::min {*}$sinks]}] \
        offset [expr {$mean - [tcl::mathop::+ {*}$sram] / [llength $sram]}]]
}

proc rise_arrival {pin} {
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ slow \S+ clk_dsp \^ \(clock prop} [$path tag]]} continue
        set time [expr {[$path arrival] * 1e9}]
        if {$latest eq "" || $time > $latest} { set latest $time }
    }
    $paths finish
    return $latest
}

# One buffer of the given master ahead of the input pin of inst, at its place
proc delay_before {inst master name} {
    set block [ord::get_db_block]
    set pin [$inst findITerm A]
    set input [$pin getNet]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    $pin disconnect
    $pin connect $net
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    return $buffer
}

set ::sram_pins $sram_pins
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set figures [clock_figures]
puts [format "tree: mean %.3f, max %.3f, skew %.3f, SRAM offset %.3f ns" {*}[dict values $figures]]

set gate_root {}
foreach iterm [$center_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![string match clkbuf_regs* [$inst getName]]} { lappend gate_root $inst }
}
if {[llength $gate_root] != 1} { error "expected one gate tree below the center tap, found [llength $gate_root]" }
set index 0
while {$index < 8} {
    set buffer [delay_before $gate_root $big_buffer clk_dsp_gate_delay_$index]
    set trial [clock_figures]
    if {[dict get $trial skew] >= [dict get $figures skew]} {
        set input [[$buffer findITerm A] getNet]
        set output [[$buffer findITerm X] getNet]
        [$gate_root findITerm A] disconnect
        [$gate_root findITerm A] connect $input
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        break
    }
    set figures $trial
    set gate_root $buffer
    incr index
}
puts [format "gate tree: %d delay buffers, skew %.3f ns" $index [dict get $figures skew]]

set sram_head [$block findInst clk_dsp_sram_0]
set trunk_head [$block findInst clk_dsp_trunk_1]
set index 0
while {$index < 8} {
    set offset [dict get $figures offset]
    if {$offset > 1.3} {
        set sram_head [delay_before $sram_head $big_buffer clk_dsp_sram_delay_$index]
    } elseif {$offset < 1.15} {
        set trunk_head [delay_before $trunk_head $big_buffer clk_dsp_trunk_delay_$index]
    } else {
        break
    }
    set figures [clock_figures]
    incr index
}
puts [format "balanced: mean %.3f, max %.3f, skew %.3f, SRAM offset %.3f ns" {*}[dict values $figures]]

# Legal places for the tree
detailed_placement
check_placement -verbose
write_db $::env(FLOW_BUILD)/4_1_tree.odb

# Constraints after the tree
# The SDC takes its port budgets from the mean clock arrival once the tree is built.
set ::clock_tree_built 1
read_sdc constraints/tlde_func.sdc
estimate_parasitics -placement

# Timing repair
# The gates are dont_touch, and the resizer can't buffer a net into a dont_touch pin, so the flag is lifted here as
# in placement. Hold uses buffers and sg13g2_dlygate4sd3_1 only, since the other delay cells are banned.
# scan_en is left free until hold repair ends. Held low, its net into the gates' new copies is a constant that
# repair_design leaves unbuffered, and the short scan shift paths would get no hold repair.
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
unset_dont_touch $clock_gates
unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.03
set_case_analysis 0 [get_ports scan_en]
# The case analysis set again hides the tie cells from the timing graph until it is rebuilt.
sta::network_changed_non_sdc

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

# Supplies of the new cells
# global_connect skips dont_touch instances, so it runs before the gates and their copies get the flag back.
global_connect
set_dont_touch $clock_gates
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
    }
}
if {$unconnected} { error "$unconnected supply pins are unconnected" }

# Results
estimate_parasitics -placement
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/cts_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/cts_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
puts [format "cts: slow setup WNS %.3f ns, TNS %.3f ns; fast hold WNS %.3f ns" [sta::worst_slack -max -corner slow] \
    [sta::total_negative_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
foreach cell $banned_cells {
    set count [llength [get_cells -quiet -hierarchical -filter "ref_name == $cell" *]]
    if {$count} { error "$count instances of the banned $cell" }
}

write_db $::env(FLOW_BUILD)/4_cts.odb
