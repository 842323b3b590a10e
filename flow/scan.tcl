# Scan chain stitching by placement, after global placement

set block [ord::get_db_block]
set chain_count 8

# Position along a Hilbert curve over a square grid of 2^k points, which keeps neighbours on the curve close on the die
proc hilbert_index {size x y} {
    set index 0
    for {set s [expr {$size / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
        set rx [expr {($x & $s) > 0}]
        set ry [expr {($y & $s) > 0}]
        set index [expr {$index + $s * $s * ((3 * $rx) ^ $ry)}]
        if {$ry == 0} {
            if {$rx == 1} {
                set x [expr {$size - 1 - $x}]
                set y [expr {$size - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

proc scan_net {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# Scan flops by clock
# Every flop must be a rising-edge scan flop on one of the two roots. A falling-edge flop or a latch would need a
# lockup latch at its chain position, and the design has neither, so one showing up stops the stage.
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { lappend scan_flops [$inst getName] }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match sg13g2_sdf* [$master getName]] && [$master getName] ne "sg13g2_slgcp_1"} {
        error "[$inst getName] ([$master getName]) has no scan twin"
    }
}
set falling [all_registers -fall_clock [all_clocks]]
if {[llength $falling]} { error "[llength $falling] registers clock on a falling edge, and chains have no lockup latches" }
if {[llength [all_registers -level_sensitive]]} { error "latches found, and chains have no lockup latches" }
set domain [dict create]
foreach clock {clk_cfg clk_dsp} {
    foreach cell [all_registers -rise_clock $clock -edge_triggered] {
        set name [[sta::sta_to_db_inst $cell] getName]
        if {[dict exists $domain $name]} { error "$name is clocked by both roots" }
        dict set domain $name $clock
    }
}
foreach name $scan_flops {
    if {![dict exists $domain $name]} { error "scan flop $name has no clock" }
}

# Synchronizer groups
# A synchronizer's stages stay together and in order in a chain, so a first stage feeds only its own second stage
# and the crossing check still sees a clean synchronizer. No chain may end on one of them.
set group_of [dict create]
set groups [dict create]
foreach name $scan_flops {
    if {[regexp {^(.*)/(first_stage|second_stage)\$} $name -> owner stage]} {
        dict set groups $owner [expr {$stage eq "first_stage" ? 0 : 1}] $name
        dict set group_of $name $owner
    } elseif {[regexp {^(.*)/stages\\\[([0-9])\\\]} $name -> owner stage]} {
        dict set groups $owner $stage $name
        dict set group_of $name $owner
    }
}

# Segments with their Hilbert positions
proc curve_position {inst} {
    set grid 1024
    set core [[ord::get_db_block] getCoreArea]
    set span [expr {max([$core dx], [$core dy])}]
    lassign [$inst getLocation] x y
    set origin_x [$core xMin]
    set origin_y [$core yMin]
    set gx [expr {min($grid - 1, int(double($x - $origin_x) * $grid / $span))}]
    set gy [expr {min($grid - 1, int(double($y - $origin_y) * $grid / $span))}]
    return [hilbert_index $grid [expr {max(0, $gx)}] [expr {max(0, $gy)}]]
}
set segments {clk_cfg {} clk_dsp {}}
set placed_groups {}
foreach name $scan_flops {
    if {[dict exists $group_of $name]} {
        set owner [dict get $group_of $name]
        if {$owner in $placed_groups} continue
        lappend placed_groups $owner
        set members {}
        foreach stage [lsort -integer [dict keys [dict get $groups $owner]]] { lappend members [dict get $groups $owner $stage] }
        set kind synchronizer
    } else {
        set members [list $name]
        set kind flop
    }
    set position [curve_position [$block findInst [lindex $members 0]]]
    dict lappend segments [dict get $domain $name] [list $position $kind $members]
}

# Chains
# Chain 0 takes every clk_cfg flop. The clk_dsp flops are cut into seven runs of equal length along the curve.
proc close_chain {chain} {
    # Move the last plain flop to the end, past any synchronizer
    for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
        if {[lindex $chain $i 1] eq "flop"} {
            set last [lindex $chain $i]
            return [concat [lreplace $chain $i $i] [list $last]]
        }
    }
    error "a chain holds only synchronizers"
}
set chains [list [close_chain [lsort -integer -index 0 [dict get $segments clk_cfg]]]]
set dsp_segments [lsort -integer -index 0 [dict get $segments clk_dsp]]
set dsp_total 0
foreach segment $dsp_segments { incr dsp_total [llength [lindex $segment 2]] }
set count 0
set current {}
set chain_index 1
foreach segment $dsp_segments {
    lappend current $segment
    incr count [llength [lindex $segment 2]]
    if {$chain_index < $chain_count - 1 && $count >= round(double($dsp_total) * $chain_index / ($chain_count - 1))
        && [lindex $segment 1] eq "flop"} {
        lappend chains $current
        set current {}
        incr chain_index
    }
}
lappend chains [close_chain $current]

# Stitching
# Each chain runs from scan_in through an AND with scan_en to the first SCD, from Q to SCD along the chain, and from
# the last Q through another AND with scan_en to scan_out. With scan_en held low in functional mode, scan_out is
# constant and no path from scan_in is timed at the functional clock, where its 8 ns shift budget can't fit.
# The gates stand by their pins and are legalized with the rest.
proc and_gate {name input output} {
    set block [ord::get_db_block]
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] $name]
    [$gate findITerm A] connect $input
    [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
    [$gate findITerm X] connect $output
    return $gate
}
proc place_gate {pin gate} {
    set core [[ord::get_db_block] getCoreArea]
    $gate setLocation [expr {max([$pin xMin], [$core xMin])}] [$core yMin]
    $gate setPlacementStatus PLACED
}
# The RTL ties scan_out low, and those drivers go first
for {set i 0} {$i < $chain_count} {incr i} {
    set term [$block findBTerm "scan_out\[$i\]"]
    set net [$term getNet]
    if {$net eq "NULL"} continue
    $term disconnect
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {$loads == 0} { odb::dbNet_destroy $net }
}

set chain_file [open $::env(FLOW_BUILD)/scan_chains.txt w]
puts $chain_file "# chain, clock, length, then the flops from scan_in to scan_out"
set lengths {}
for {set i 0} {$i < $chain_count} {incr i} {
    set flops {}
    foreach segment [lindex $chains $i] { lappend flops {*}[lindex $segment 2] }
    lappend lengths [llength $flops]

    set input_term [$block findBTerm "scan_in\[$i\]"]
    set in_net [$input_term getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$i\]"]
        $input_term connect $in_net
    }
    set previous [odb::dbNet_create $block "scan_chain_${i}_in"]
    place_gate [$input_term getBBox] [and_gate scan_in_gate_$i $in_net $previous]
    foreach name $flops {
        set inst [$block findInst $name]
        set data [$inst findITerm SCD]
        if {[$data getNet] ne "NULL"} { error "$name is stitched twice" }
        $data connect $previous
        set previous [scan_net $block [$inst findITerm Q] "scan_q_[$inst getId]"]
    }

    set output_term [$block findBTerm "scan_out\[$i\]"]
    set out_net [odb::dbNet_create $block "scan_out\[$i\]"]
    if {$out_net eq "NULL"} { error "a net named scan_out\[$i\] is still in use" }
    $output_term connect $out_net
    place_gate [$output_term getBBox] [and_gate scan_out_gate_$i $previous $out_net]

    puts $chain_file "chain $i [dict get $domain [lindex $flops 0]] [llength $flops]"
    foreach name $flops { puts $chain_file "  $name" }
}
close $chain_file

# Constant drivers left without a load
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        if {[$iterm getNet] eq "NULL"} {
            odb::dbInst_destroy $inst
            break
        }
    }
}

set dsp_lengths [lrange $lengths 1 end]
set spread [expr {double([tcl::mathfunc::max {*}$dsp_lengths] - [tcl::mathfunc::min {*}$dsp_lengths]) / [tcl::mathfunc::min {*}$dsp_lengths]}]
puts [format "scan chains: lengths %s, clk_dsp spread %.2f%%" $lengths [expr {100 * $spread}]]
if {$spread > 0.05} { error "clk_dsp chains differ by more than 5%" }
