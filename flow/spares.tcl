# Spare cells for a metal-only ECO, in clusters spread over the standard-cell area

set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# Design size before the spares
set design_cells 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { incr design_cells }
}

# Cluster mix
# Each cluster holds what a small logic fix needs. An instance is named spare_CLUSTER_KIND_INDEX, so an ECO script
# finds it by pattern and the floorplan check counts it by kind. The flops are the design's own scan flop, so that
# an ECO register can join a chain later.
set mix {
    flop  sg13g2_sdfrbpq_1 2
    mux2  sg13g2_mux2_1    1
    a21o  sg13g2_a21o_1    1
    a21oi sg13g2_a21oi_1   1
    nand2 sg13g2_nand2_1   2
    nor2  sg13g2_nor2_1    2
    inv   sg13g2_inv_2     2
    buf   sg13g2_buf_2     2
    tiehi sg13g2_tiehi     1
    tielo sg13g2_tielo     1
}

# Every spare input is held low by the cluster's own tie cells (kind hold), at most 8 inputs each for the Liberty
# fanout limit. A spare flop then has its clock low and its reset asserted, so it joins neither the clock tree nor a
# chain, and its Q stays 0 from power-up, even in a gate simulation from a random start.
set hold_fanout 8
set spare_inputs 0
set cells {}
foreach {kind master_name count} $mix {
    set master [[ord::get_db] findMaster $master_name]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} { incr spare_inputs $count }
    }
    for {set i 0} {$i < $count} {incr i} { lappend cells [list $kind $i $master] }
}
set hold_master [[ord::get_db] findMaster sg13g2_tielo]
set holds [expr {($spare_inputs + $hold_fanout - 1) / $hold_fanout}]
for {set i 0} {$i < $holds} {incr i} { lappend cells [list hold $i $hold_master] }

# Two rows a cluster, filled in mix order until the first row holds half the width
set total_width 0
foreach cell $cells { incr total_width [[lindex $cell 2] getWidth] }
set rows_of_cluster {{} {}}
set width 0
foreach cell $cells {
    set row [expr {$width < $total_width / 2 ? 0 : 1}]
    lset rows_of_cluster $row [concat [lindex $rows_of_cluster $row] [list $cell]]
    if {$row == 0} { incr width [[lindex $cell 2] getWidth] }
}
set span 0
foreach row $rows_of_cluster {
    set row_width 0
    foreach cell $row { incr row_width [[lindex $cell 2] getWidth] }
    set span [expr {max($span, $row_width)}]
}

# Stacks and channels
# Each channel between two pin edges gets a line of clusters along its middle, 50 um or more from either pin edge,
# where they leave the rows of the DOUT capture and write registers by the pins alone.
set stacks [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict lappend stacks [[$inst getMaster] getName] [$inst getBBox] }
}
set stack_boxes {}
set channels {}
dict for {master boxes} $stacks {
    set boxes [lsort -integer -index 1 [lmap box $boxes { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]]
    set x1 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
    set x2 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
    set margin [ord::microns_to_dbu 20]
    lappend stack_boxes [list [expr {$x1 - $margin}] [expr {[lindex $boxes 0 1] - $margin}] \
        [expr {$x2 + $margin}] [expr {[lindex $boxes end 3] + $margin}]]
    for {set i 1} {$i < [llength $boxes]} {incr i} {
        set low [lindex $boxes [expr {$i - 1}] 3]
        set high [lindex $boxes $i 1]
        if {$high - $low >= [ord::microns_to_dbu 50]} { lappend channels [list $x1 $x2 [expr {($low + $high) / 2}]] }
    }
}

# Lattice
# Clusters stand on a square lattice of 280 um, centred in the core. On the core of release 1.1 this gives 40
# clusters beside the stacks and 12 in the channels, 780 spares in all, or about 1% of the placed cells.
set pitch [ord::microns_to_dbu 280]
set core [$block getCoreArea]
set columns [expr {([$core dx] + $pitch - 1) / $pitch}]
set lines [expr {([$core dy] + $pitch - 1) / $pitch}]
set x0 [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set y0 [expr {[$core yMin] + ([$core dy] - ($lines - 1) * $pitch) / 2}]
proc inside {x y box} {
    lassign $box x1 y1 x2 y2
    return [expr {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2}]
}

# A point over a stack moves out to the stack's nearest edge inside the core when that edge is less than half a pitch
# away, so that the strip of logic beside the stack keeps its spares. Points deeper in are dropped.
proc off_stack {x y box core pitch clearance} {
    lassign $box x1 y1 x2 y2
    set moves {}
    if {$x1 > [$core xMin]} { lappend moves [list [expr {$x - $x1}] [expr {$x1 - [lindex $clearance 0]}] $y] }
    if {$x2 < [$core xMax]} { lappend moves [list [expr {$x2 - $x}] [expr {$x2 + [lindex $clearance 0]}] $y] }
    if {$y1 > [$core yMin]} { lappend moves [list [expr {$y - $y1}] $x [expr {$y1 - [lindex $clearance 1]}]] }
    if {$y2 < [$core yMax]} { lappend moves [list [expr {$y2 - $y}] $x [expr {$y2 + [lindex $clearance 1]}]] }
    set move [lindex [lsort -integer -index 0 $moves] 0]
    if {$move eq "" || [lindex $move 0] >= $pitch / 2} { return "" }
    return [lrange $move 1 2]
}
set clearance [list [expr {$span / 2 + $site_width}] [expr {2 * $row_height}]]
set targets {}
for {set j 0} {$j < $lines} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        set point [list [expr {$x0 + $i * $pitch}] [expr {$y0 + $j * $pitch}]]
        foreach box $stack_boxes {
            if {$point ne "" && [inside {*}$point $box]} { set point [off_stack {*}$point $box $core $pitch $clearance] }
        }
        if {$point ne ""} { lappend targets $point }
    }
}
foreach channel $channels {
    lassign $channel x1 x2 y
    for {set i 0} {$i < $columns} {incr i} {
        set x [expr {$x0 + $i * $pitch}]
        if {$x > $x1 && $x < $x2} { lappend targets [list $x $y] }
    }
}

# Free places
# A cluster takes two rows that both run under its whole span, clear of keep-outs, macros and earlier clusters. It
# goes to the nearest such place within 40 um of its lattice point, on the site grid.
set row_segments [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set obstacles {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc row_orient {y x1 x2} {
    if {![dict exists $::row_segments $y]} { return "" }
    foreach segment [dict get $::row_segments $y] {
        lassign $segment sx1 sx2 orient
        if {$x1 >= $sx1 && $x2 <= $sx2} { return $orient }
    }
    return ""
}
proc free_place {x y} {
    set x2 [expr {$x + $::span}]
    set y2 [expr {$y + 2 * $::row_height}]
    if {[row_orient $y $x $x2] eq "" || [row_orient [expr {$y + $::row_height}] $x $x2] eq ""} { return 0 }
    foreach box $::obstacles {
        lassign $box ox1 oy1 ox2 oy2
        if {$x < $ox2 && $x2 > $ox1 && $y < $oy2 && $y2 > $oy1} { return 0 }
    }
    return 1
}
set reach [ord::microns_to_dbu 40]
set offsets {}
for {set dy -6} {$dy <= 6} {incr dy} {
    for {set dx [expr {-$reach / $site_width}]} {$dx <= $reach / $site_width} {incr dx 5} {
        set x [expr {$dx * $site_width}]
        set y [expr {$dy * $row_height}]
        lappend offsets [list [expr {hypot($x, $y)}] $x $y]
    }
}
set offsets [lsort -real -index 0 $offsets]

# Clusters
set spare_file [open $::env(FLOW_BUILD)/spare_cells.txt w]
puts $spare_file "# cluster, centre x and y in die coordinates (um), then its cells"
set cluster 0
set spares {}
set hold_nets {}
set skipped 0
foreach target $targets {
    lassign $target tx ty
    set base_x [expr {[$core xMin] + (($tx - $span / 2 - [$core xMin]) / $site_width) * $site_width}]
    set base_y [expr {[$core yMin] + (($ty - $row_height - [$core yMin]) / $row_height) * $row_height}]
    set found ""
    foreach offset $offsets {
        lassign $offset distance dx dy
        if {[free_place [expr {$base_x + $dx}] [expr {$base_y + $dy}]]} {
            set found [list [expr {$base_x + $dx}] [expr {$base_y + $dy}]]
            break
        }
    }
    if {$found eq ""} {
        puts [format "no place for a spare cluster near %.0f, %.0f um" [ord::dbu_to_microns $tx] [ord::dbu_to_microns $ty]]
        incr skipped
        continue
    }
    lassign $found x y
    lappend obstacles [list $x $y [expr {$x + $span}] [expr {$y + 2 * $row_height}]]
    set label [format %02d $cluster]
    set names {}
    set inputs {}
    foreach row $rows_of_cluster row_y [list $y [expr {$y + $row_height}]] {
        set cell_x $x
        set orient [row_orient $row_y $x [expr {$x + $span}]]
        foreach cell $row {
            lassign $cell kind index master
            set inst [odb::dbInst_create $block $master spare_${label}_${kind}_$index]
            $inst setOrient $orient
            $inst setLocation $cell_x $row_y
            $inst setPlacementStatus FIRM
            incr cell_x [$master getWidth]
            lappend names [$inst getName]
            if {$kind eq "hold"} continue
            lappend spares $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { lappend inputs $iterm }
            }
        }
    }

    # Inputs held low
    set index 0
    foreach iterm $inputs {
        set hold_index [expr {$index / $hold_fanout}]
        set net [$block findNet spare_${label}_held_$hold_index]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block spare_${label}_held_$hold_index]
            [[$block findInst spare_${label}_hold_$hold_index] findITerm L_LO] connect $net
            lappend hold_nets $net
        }
        $iterm connect $net
        incr index
    }
    puts $spare_file [format "cluster %s %.2f %.2f" $label [ord::dbu_to_microns [expr {$x + $span / 2}]] \
        [ord::dbu_to_microns [expr {$y + $row_height}]]]
    foreach name $names { puts $spare_file "  $name" }
    incr cluster
}
close $spare_file
if {$skipped} { error "$skipped spare clusters found no place" }

# Supplies, then dont_touch
# global_connect skips dont_touch instances, so it comes first. The flops stay free of dont_touch, because the tree
# builder stops on a dont_touch flop (ODB-0370); nothing reaches them anyway, with every input tied and Q open.
global_connect
foreach inst [$block getInsts] {
    if {![regexp {^spare_[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind] || $kind eq "flop"} continue
    set_dont_touch [get_cells [$inst getName]]
}
foreach net $hold_nets { set_dont_touch [get_nets [$net getName]] }
puts [format "spare cells: %d in %d clusters on a %.0f um lattice, %.2f%% of %d cells; %d hold ties" [llength $spares] \
    $cluster [ord::dbu_to_microns $pitch] [expr {100.0 * [llength $spares] / $design_cells}] $design_cells \
    [expr {$cluster * $holds}]]
