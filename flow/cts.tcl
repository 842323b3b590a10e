# Clock tree stage: trunk, H-tree to six regional taps, leaf gates, early SRAM branch, then timing repair

# Design and libraries
read_db $::env(FLOW_BUILD)/3_place.odb
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_sdc constraints/tlde_func.sdc
source flow/rc.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
# Clock nets are routed on Metal3 to Metal5. Their estimates take what sign-off's extraction gave the routed trunk of
# run r15 (0.57 ohm and 0.13 fF per um at the slow corner). The earlier mean of Metal3 and Metal4 read the tree up to
# 0.4 ns slow, and more so on long arms, so regions lined up by it came apart once routed. The values are nominal, and
# corner_rc scales them as every other estimate, the kit update's 10% included (0.148 fF per um at the slow corner).
corner_rc set_wire_rc {-clock -resistance 0.6e-3 -capacitance 1.2e-4}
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
# The gate itself is too weak for a cluster (1.3 ns of slew at the slow corner), so each drives one leaf buffer, a buf_8
# to keep the clock-pin slew at the typical corner under 150 ps.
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
set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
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
set trunk_step 800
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
# column, level with the mean of the SRAM clock pins, then sends one arm into each SRAM channel. Each arm starts with
# its own buf_16 at the split and ends in a buf_16 that drives the channel's two or four clock pins. One buffer at the
# split driving all four arms (0.65 pF) gave 0.3 ns of slew and put the pins 1.35 ns late in run r15, which the
# offset below then had to add to every flip-flop.
set branch_net [[[$block findInst clk_dsp_trunk_0] findITerm X] getNet]
set sram_y [expr {[tcl::mathop::+ {*}[lmap iterm $sram_pins { lindex [$iterm getAvgXY] 2 }]] / [llength $sram_pins] / 1000.0}]
set split [list [lindex $center 0] $sram_y]
set split_net [buffer_chain $branch_net [path_points $entry $split $sram_step] clk_dsp_sram $big_buffer]
set channels {}
foreach iterm $sram_pins {
    lassign [$iterm getAvgXY] found x y
    set side [expr {$x < [um [lindex $split 0]] ? "west" : "east"}]
    set level [expr {$y < [um [lindex $split 1]] ? "low" : "high"}]
    dict lappend channels ${side}_$level [list $iterm $x $y]
}
foreach {channel pins} $channels {
    set xs [lmap pin $pins { lindex $pin 1 }]
    set ys [lmap pin $pins { lindex $pin 2 }]
    set target [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2000.0}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2000.0}]]
    set points [concat [list $split] [path_points $split $target $sram_step 1]]
    set arm_net [buffer_chain $split_net [lrange $points 0 end-1] clk_dsp_sram_$channel $big_buffer]
    set channel_net [buffer_chain $arm_net [lrange $points end end] clk_dsp_sram_${channel}_pins $big_buffer]
    foreach pin $pins { [lindex $pin 0] connect $channel_net }
    puts [format "SRAM channel %s: %d pins, arm of %d buffers" $channel [llength $pins] [llength $points]]
}


# Regional taps
# The H-tree splits at the center tap into six arms of buf_16, one to each region's tap: the store stack and its
# channels on the west, the bank stack and its channels on the east, the logic below each stack, and the middle
# column cut in two at the median of its sinks. The channel taps stand at the mouths, clear of the macros.
set store_east 0
set store_south 1e9
set bank_west 1e9
set bank_south 1e9
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
        set store_east [expr {max($store_east, [$box xMax] / 1000.0)}]
        set store_south [expr {min($store_south, [$box yMin] / 1000.0)}]
    } else {
        set bank_west [expr {min($bank_west, [$box xMin] / 1000.0)}]
        set bank_south [expr {min($bank_south, [$box yMin] / 1000.0)}]
    }
}
set middle_ys {}
foreach iterm [$center_net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$x >= [um $store_east] && $x < [um $bank_west]} { lappend middle_ys $y }
}
set middle_split [expr {[lindex [lsort -integer $middle_ys] [expr {[llength $middle_ys] / 2}]] / 1000.0}]

proc region_of {x y} {
    global store_east store_south bank_west bank_south middle_split
    if {$x < $store_east} { return [expr {$y < $store_south ? "lower_west" : "west_channels"}] }
    if {$x >= $bank_west - 20} { return [expr {$y < $bank_south ? "lower_east" : "east_channels"}] }
    return [expr {$y < $middle_split ? "middle_south" : "middle_north"}]
}

set region_sinks [dict create]
foreach iterm [$center_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    dict lappend region_sinks [region_of [expr {$x / 1000.0}] [expr {$y / 1000.0}]] [list $iterm $x $y]
}
set arm_step 500
set tap_nets {}
set arm_heads {}
set ::tap_net_of {}
foreach region {lower_west west_channels middle_south middle_north east_channels lower_east} {
    set members [dict get $region_sinks $region]
    set x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / [llength $members] / 1000.0}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / [llength $members] / 1000.0}]
    if {$region eq "west_channels"} { set x [expr {$store_east + 30}] }
    if {$region eq "east_channels"} { set x [expr {$bank_west - 40}] }
    set points [path_points $center [list $x $y] $arm_step 1]
    set tap_net [buffer_chain $center_net $points clk_dsp_$region $big_buffer]

    # A channel region's tap sits between its two channels and drives a buffer at each channel's mouth, since one
    # tree over both channels and the macros between them came out 0.58 ns apart.
    set groups [list $members]
    if {[string match *_channels $region]} {
        set lower {}
        set upper {}
        foreach member $members {
            if {[lindex $member 2] < [um $y]} { lappend lower $member } else { lappend upper $member }
        }
        set groups [list $lower $upper]
    }
    set index 0
    foreach group $groups {
        set net $tap_net
        if {[llength $groups] > 1} {
            set mouth_y [expr {[tcl::mathop::+ {*}[lmap member $group { lindex $member 2 }]] / [llength $group] / 1000.0}]
            set net [buffer_chain $tap_net [list [list $x $mouth_y]] clk_dsp_${region}_mouth_$index $big_buffer]
            puts [format "  mouth at %.0f, %.0f um: %d sinks" $x $mouth_y [llength $group]]
        }
        foreach member $group {
            [lindex $member 0] disconnect
            [lindex $member 0] connect $net
        }
        lappend tap_nets [$net getName]
        incr index
    }
    dict set arm_heads $region [$block findInst clk_dsp_${region}_0]
    dict set ::tap_net_of $region $tap_net
    puts [format "tap %s at %.0f, %.0f um: %d sinks, arm of %d buffers" $region $x $y [llength $members] [llength $points]]
}

# Trees below the taps
# Leaf clusters of 8 keep the Liberty fanout limit. The trunk, the arms, the SRAM branch and the gates' leaf buffers
# are left as they are.
set tree_nets [concat $tap_nets clk_cfg]
foreach iterm [[[$block findBTerm clk_cfg] getNet] getITerms] {
    if {[[$iterm getInst] getMaster] eq $gate_master} { lappend tree_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName] }
}
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 300 -balance_levels -repair_clock_nets -apply_ndr none -dont_use_dummy_load
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

# Fanout of the tree's roots
# The builder leaves some roots driving 16 or 32 buffers, against the Liberty limit of 8. Each such net gets a level of
# buf_16, one for every cluster of at most 8 of its sinks, before the tree is balanced.
set split_buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set sinks {}
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
        } elseif {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {[llength $sinks] <= 8 || $driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
    set index 0
    foreach cluster [leaf_clusters $sinks] {
        set xs [lmap sink $cluster { lindex $sink 1 }]
        set ys [lmap sink $cluster { lindex $sink 2 }]
        set buffer [odb::dbInst_create $block $big_buffer "[$driver getName]_split_$index"]
        set output [odb::dbNet_create $block "[$net getName]_split_$index"]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        foreach sink $cluster {
            [lindex $sink 0] disconnect
            [lindex $sink 0] connect $output
        }
        $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $buffer setPlacementStatus PLACED
        incr index
        incr split_buffers
    }
}
puts "root fanout split by $split_buffers buffers"

# Clock figures
# Sinks are flip-flops and gate copies, each counted in the region whose tap it hangs from.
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

proc tree_sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            set found [concat $found [tree_sinks [[$inst findITerm X] getNet]]]
        } elseif {$master eq "sg13g2_slgcp_1"} {
            lappend found "[$inst getName]/CLK"
            set found [concat $found [tree_sinks [[$inst findITerm GCLK] getNet]]]
        } else {
            lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $found
}

proc clock_figures {} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set figures [dict create]
    set all {}
    foreach {region net} $::tap_net_of {
        set times [lmap name [tree_sinks $net] { rise_arrival [get_pins $name] }]
        set times [lsearch -all -inline -not $times {}]
        dict set figures $region [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
        set all [concat $all $times]
    }
    set sram [lmap pin $::sram_pins { rise_arrival [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] }]
    dict set figures mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    dict set figures max [tcl::mathfunc::max {*}$all]
    dict set figures skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
    dict set figures offset [expr {[dict get $figures mean] - [tcl::mathop::+ {*}$sram] / [llength $sram]}]
    return $figures
}

proc print_figures {stage figures} {
    puts [format "%s: mean %.3f, max %.3f, skew %.3f, SRAM offset %.3f ns" $stage [dict get $figures mean] \
        [dict get $figures max] [dict get $figures skew] [dict get $figures offset]]
    foreach region [dict keys $::tap_net_of] {
        puts [format "  %-14s %.3f to %.3f ns" $region {*}[dict get $figures $region]]
    }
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
print_figures "tree" $figures

# Balance by delay buffers
# Every figure is at the slow corner, from placement estimates. A gate's flip-flops come one gate and one leaf buffer
# after its clock pin, and both count in the skew, so the free flip-flops of a region should fall between the two.
# The builder gives the gates subtrees of their own, shallower than the flip-flops', so those subtrees are delayed
# first. Then whole regions are delayed at the head of their arms until their ranges line up.
set unit 0.10

proc subtree_kinds {inst} {
    global kinds_of
    if {[dict exists $kinds_of $inst]} { return [dict get $kinds_of $inst] }
    set kinds {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set sink [$iterm getInst]
        set master [[$sink getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            set kinds [concat $kinds [subtree_kinds $sink]]
        } elseif {$master eq "sg13g2_slgcp_1"} {
            lappend kinds gate
        } else {
            lappend kinds flop
        }
    }
    set kinds [lsort -unique $kinds]
    dict set kinds_of $inst $kinds
    return $kinds
}

# Roots of the subtrees that hold only gates, below one net
proc gate_roots {net} {
    set roots {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set kinds [subtree_kinds $inst]
        if {$kinds eq "gate"} {
            lappend roots $inst
        } elseif {"gate" in $kinds} {
            set roots [concat $roots [gate_roots [[$inst findITerm X] getNet]]]
        }
    }
    return $roots
}

# Arrivals below a net, split into those below the given subtree roots and the rest
proc split_arrivals {net roots} {
    set below [dict create]
    foreach root $roots {
        foreach name [tree_sinks [[$root findITerm X] getNet]] { dict set below $name 1 }
    }
    set moved {}
    set fixed {}
    foreach name [tree_sinks $net] {
        set time [rise_arrival [get_pins $name]]
        if {$time eq ""} continue
        if {[dict exists $below $name]} { lappend moved $time } else { lappend fixed $time }
    }
    return [list $moved $fixed]
}

proc range_with_shift {fixed moved shift} {
    set values [concat $fixed [lmap time $moved { expr {$time + $shift} }]]
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

set kinds_of [dict create]
set gate_delays 0
foreach {region net} $::tap_net_of {
    set roots [gate_roots $net]
    if {![llength $roots]} continue
    lassign [split_arrivals $net $roots] moved fixed
    set best 0
    for {set count 1} {$count <= 4} {incr count} {
        if {[range_with_shift $fixed $moved [expr {$count * $unit}]] < [range_with_shift $fixed $moved [expr {$best * $unit}]]} {
            set best $count
        }
    }
    foreach root $roots {
        set head $root
        for {set count 0} {$count < $best} {incr count} {
            set head [delay_before $head $big_buffer clk_dsp_gate_delay_$gate_delays]
            incr gate_delays
        }
    }
    puts [format "%s: %d gate subtrees, %d delay buffers each" $region [llength $roots] $best]
}
set figures [clock_figures]
print_figures "gate subtrees delayed" $figures

# Region ranges lined up
# Each region may take up to four buffers at the head of its arm. The choice that gives the smallest skew wins, and
# of equals the one with the earliest latest arrival.
proc region_shifts {figures unit} {
    set regions [dict keys $::tap_net_of]
    set best ""
    set combinations [expr {5 ** [llength $regions]}]
    for {set code 0} {$code < $combinations} {incr code} {
        set shifts {}
        set rest $code
        set low 1e9
        set high -1e9
        foreach region $regions {
            set shift [expr {$rest % 5}]
            set rest [expr {$rest / 5}]
            lappend shifts $shift
            lassign [dict get $figures $region] first last
            set low [expr {min($low, $first + $shift * $unit)}]
            set high [expr {max($high, $last + $shift * $unit)}]
        }
        set score [list [format %.3f [expr {$high - $low}]] $high]
        if {$best eq "" || [lindex $score 0] < [lindex $best 0] || \
            ([lindex $score 0] == [lindex $best 0] && $high < [lindex $best 1])} {
            set best [concat $score [list $shifts]]
        }
    }
    return [lindex $best 2]
}

set shifts [region_shifts $figures $unit]
set region_delays 0
foreach region [dict keys $::tap_net_of] shift $shifts {
    set head [dict get $arm_heads $region]
    for {set count 0} {$count < $shift} {incr count} {
        set head [delay_before $head $big_buffer clk_dsp_region_delay_$region_delays]
        incr region_delays
    }
    dict set arm_heads $region $head
}
puts "region delay buffers: [join $shifts {, }]"
set figures [clock_figures]
print_figures "regions lined up" $figures

# SRAM offset
# Buffers go at the head of the SRAM branch when it is early, or on the trunk just after the branch leaves when it
# is late. The lower bound is the specification's 1.1 ns, since routing puts the flip-flops 0.05 to 0.15 ns later
# than these estimates and the SRAM branch's long wires about as estimated (run r15), so the routed offset lands
# above it. Every buffer more adds 0.1 ns to the insertion delay.
set sram_head [$block findInst clk_dsp_sram_0]
set trunk_head [$block findInst clk_dsp_trunk_1]
set index 0
while {$index < 8} {
    set offset [dict get $figures offset]
    if {$offset > 1.3} {
        set sram_head [delay_before $sram_head $big_buffer clk_dsp_sram_delay_$index]
    } elseif {$offset < 1.1} {
        set trunk_head [delay_before $trunk_head $big_buffer clk_dsp_trunk_delay_$index]
    } else {
        break
    }
    set figures [clock_figures]
    incr index
}
print_figures "balanced" $figures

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
