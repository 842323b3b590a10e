# Holds the placed tlde database to its floorplan: core, utilization, macros, halos, rows, pins, layers, spares, don't use
# Run: CHECK_DB=build/flow/3_place.odb openroad -no_init -exit scripts/check_floorplan.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0

proc result {ok text} {
    global failures
    if {$ok} { puts "pass  $text" } else { puts "FAIL  $text"; incr failures }
}

# A miss that signoff/pending lists under the check's own key (a word without a colon) is reported as open and
# does not fail the script, as sign-off treats its own pending rows.
proc listed {key} {
    set path $::env(TLDE_ROOT)/signoff/pending
    if {![file exists $path]} { return 0 }
    set file [open $path]
    set rows [split [read $file] "\n"]
    close $file
    foreach row $rows {
        if {[lindex [split [string trim $row]] 0] eq $key} { return 1 }
    }
    return 0
}
proc target {key ok text} {
    if {!$ok && [listed $key]} {
        puts "OPEN  $text (listed in signoff/pending as $key)"
        return
    }
    result $ok $text
}
proc um {value} { return [ord::dbu_to_microns $value] }

# Core
# The expected core is the one that flow/floorplan.tcl sets. The database gives the rows' outline as the core, and the
# core's top is one margin below the die, since the core height need not be a whole number of rows.
set script [open $::env(TLDE_ROOT)/flow/floorplan.tcl]
set floorplan_text [read $script]
close $script
if {![regexp -line {^set core_width ([0-9.]+)$} $floorplan_text -> width] ||
    ![regexp -line {^set core_height ([0-9.]+)$} $floorplan_text -> height]} {
    result 0 "flow/floorplan.tcl sets core_width and core_height"
    set width 0
    set height 0
}
set die [$block getDieArea]
set rows [$block getCoreArea]
set core_x [um [$rows xMin]]
set core_y [um [$rows yMin]]
set margin_x [expr {$core_x - [um [$die xMin]]}]
set margin_y [expr {$core_y - [um [$die yMin]]}]
set core_width [expr {[um [$die xMax]] - $margin_x - $core_x}]
set core_height [expr {[um [$die yMax]] - $margin_y - $core_y}]
result [expr {abs($margin_x - 10) <= 1.5 && abs($margin_y - 10) <= 1.5}] [format "margins %.2f and %.2f um (about 10, on the site grid)" $margin_x $margin_y]
result [expr {abs($core_width - $width) <= 0.005 && abs($core_height - $height) <= 0.005}] \
    [format "core %.2f x %.2f um (%.2f x %.2f in flow/floorplan.tcl)" $core_width $core_height $width $height]
set die_area [expr {([um [$die xMax]] - [um [$die xMin]]) * ([um [$die yMax]] - [um [$die yMin]])}]
result [expr {$die_area <= 4150000}] [format "die %.0f um2 (the specification's limit is 4,150,000)" $die_area]
result [expr {abs($core_width / $core_height - 1.5) <= 0.01}] [format "aspect %.3f (3:2, long side east-west)" [expr {$core_width / $core_height}]]

# Utilization
# Standard cells and macros over the core, held to the specification's 53% within 1.5 points. Fill cells don't count.
set cell_area 0.0
set macro_area 0.0
set banned {sg13g2_mux4_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
set banned_found 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
    if {[$master getName] in $banned} { incr banned_found }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "      cells %.0f um2, macros %.0f um2" $cell_area $macro_area]
# The target holds for the routed design. A placed one has no tree or repair cells yet, which add about two points
# (Specification, Core size), so its band is two points lower.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set routed 1; break }
}
set low [expr {$routed ? 51.5 : 49.5}]
set high [expr {$routed ? 54.5 : 52.5}]
target utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "utilization %.1f%% (target 53%% routed, %.1f to %.1f accepted %s)" $utilization $low $high \
    [expr {$routed ? "on this routed database" : "before the tree and repairs"}]]

# Macros, in core coordinates: name pattern, x, y, orientation, width, height, pin edge, side facing the middle column
# Positions follow the core of flow/floorplan.tcl. Both stacks are flush with the north edge, the pilot store with the west one and the profile banks with the east
# one. From the north, a channel of 120 um (store) or 130 um (banks) lies below each R0 macro and a 10 um gap below
# each upper MX macro.
set store_master RM_IHPSG13_1P_512x64_c2_bm_bist
set bank_master RM_IHPSG13_2P_512x32_c2_bm_bist
set store_width 784.48
set store_height 191.34
set bank_width 685.49
set bank_height 219.77
set bank_x [expr {$width - $bank_width}]
set expected {}
set y $height
foreach {key orient space} {3 R0 120 2 MX 10 1 R0 120 0 MX 0} {
    set y [expr {$y - $store_height}]
    lappend expected store $key 0 $y $orient $store_width $store_height [expr {$orient eq "R0" ? "bottom" : "top"}] east
    set y [expr {$y - $space}]
}
set store_region [list 0 $y $store_width $height]
set y $height
foreach {key orient space} {g1_p1 R0 130 g1_p0 MX 10 g2_p1 R0 130 g2_p0 MX 0} {
    set y [expr {$y - $bank_height}]
    lappend expected bank $key $bank_x $y $orient $bank_width $bank_height [expr {$orient eq "R0" ? "bottom" : "top"}] west
    set y [expr {$y - $space}]
}
set bank_region [list $bank_x $y $width $height]
set stores {}
set banks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $store_master} { lappend stores [list [$inst getName] $inst] }
    if {$master eq $bank_master} { lappend banks [list [$inst getName] $inst] }
}
set stores [lmap entry [lsort -dictionary -index 0 $stores] { lindex $entry 1 }]
result [expr {[llength $stores] == 4 && [llength $banks] == 4}] "four pilot store and four profile bank macros"

set halos {}
foreach {kind key x y orient width height pin_edge middle_side} $expected {
    if {$kind eq "store"} {
        set inst [lindex $stores $key]
        set region $store_region
    } else {
        set inst ""
        foreach entry $banks { if {[regexp "bank_${key}(\\.|/|$)" [lindex $entry 0]]} { set inst [lindex $entry 1] } }
        set region $bank_region
    }
    if {$inst eq ""} { result 0 "macro $kind $key found"; continue }
    set box [$inst getBBox]
    set lx [expr {[um [$box xMin]] - $core_x}]
    set ly [expr {[um [$box yMin]] - $core_y}]
    set hx [expr {[um [$box xMax]] - $core_x}]
    set hy [expr {[um [$box yMax]] - $core_y}]
    set name [$inst getName]
    result [expr {abs($lx - $x) < 0.01 && abs($ly - $y) < 0.01 && [$inst getOrient] eq $orient && [$inst isFixed]}] \
        [format "%s at %.2f %.2f %s fixed (%.2f %.2f %s)" $name $lx $ly [$inst getOrient] $x $y $orient]
    lassign $region rx1 ry1 rx2 ry2
    result [expr {$lx >= $rx1 - 0.005 && $ly >= $ry1 - 0.005 && $hx <= $rx2 + 0.005 && $hy <= $ry2 + 0.005}] \
        "$name inside its region [lmap value $region { format %.2f $value }]"
    set halo [list $lx $ly $hx $hy]
    if {$pin_edge eq "bottom"} { lset halo 1 [expr {$ly - 10}] } else { lset halo 3 [expr {$hy + 10}] }
    if {$middle_side eq "east"} { lset halo 2 [expr {$hx + 20}] } else { lset halo 0 [expr {$lx - 20}] }
    lappend halos $name $halo
}

# Halos
# No standard cell may sit in a macro's halo: 10 um at the pin edge, 20 um on the side facing the middle column.
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set cx1 [expr {[um [$box xMin]] - $core_x}]
    set cy1 [expr {[um [$box yMin]] - $core_y}]
    set cx2 [expr {[um [$box xMax]] - $core_x}]
    set cy2 [expr {[um [$box yMax]] - $core_y}]
    foreach {name halo} $halos {
        lassign $halo hx1 hy1 hx2 hy2
        if {$cx1 < $hx2 - 0.001 && $cx2 > $hx1 + 0.001 && $cy1 < $hy2 - 0.001 && $cy2 > $hy1 + 0.001} {
            if {$intruders < 5} { puts "      [$inst getName] lies in the halo of $name" }
            incr intruders
        }
    }
}
result [expr {$intruders == 0}] "no standard cell in a macro halo ($intruders found)"

# Rows per channel
# A channel is the space between two facing pin edges, less both halos. Its rows must span the stack's full width, and
# every whole row of the grid inside it must be there. The row grid starts at the core's bottom edge, so a 100 um
# pilot store channel holds 25 or 26 whole rows and a 110 um profile bank channel 28 or 29, by where it falls.
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set channels {}
foreach {label kind upper lower} {
    "pilot store, slots 3 and 2"  store 3     2
    "pilot store, slots 1 and 0"  store 1     0
    "profile banks, group 1"      bank  g1_p1 g1_p0
    "profile banks, group 2"      bank  g2_p1 g2_p0
} {
    set top ""
    set bottom ""
    foreach {entry_kind key x y orient width height pin_edge middle_side} $expected {
        if {$entry_kind ne $kind} continue
        if {$key eq $upper} { set top [expr {$y - 10}] }
        if {$key eq $lower} { set bottom [expr {$y + $height + 10}]; set x1 $x; set x2 [expr {$x + $width}] }
    }
    set first [expr {int(ceil($bottom / $row_height - 1e-6))}]
    set last [expr {int(floor($top / $row_height + 1e-6))}]
    lappend channels $label $x1 $x2 $bottom $top [expr {$last - $first}]
}
foreach {label x1 x2 y1 y2 minimum} $channels {
    set count 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set ry1 [expr {[um [$box yMin]] - $core_y}]
        set ry2 [expr {[um [$box yMax]] - $core_y}]
        set rx1 [expr {[um [$box xMin]] - $core_x}]
        set rx2 [expr {[um [$box xMax]] - $core_x}]
        if {$ry1 >= $y1 - 0.001 && $ry2 <= $y2 + 0.001 && $rx1 <= $x1 + 1 && $rx2 >= $x2 - 1} { incr count }
    }
    result [expr {$count >= $minimum}] "$label: $count rows (at least $minimum)"
}

# Pin sides, in core coordinates: pattern, edge, lowest and highest position along it
# The demodulator pins stay below the pilot store stack less its halo, and the north and south pins over the middle
# column.
set store_south [lindex $store_region 1]
set pin_rules [list \
    clk_dsp   left   0            20 \
    rst_dsp_n left   0            20 \
    dm_*      left   0            [expr {$store_south - 10}] \
    res_*     top    $store_width $bank_x \
    cfg_*     bottom $store_width $bank_x \
    scan_*    bottom $store_width $bank_x \
    clk_cfg   bottom $store_width $bank_x \
    rst_cfg_n bottom $store_width $bank_x]
set die_x1 [um [$die xMin]]
set die_y1 [um [$die yMin]]
set die_x2 [um [$die xMax]]
set die_y2 [um [$die yMax]]
foreach {pattern edge low high} $pin_rules {
    set count 0
    set wrong 0
    foreach term [$block getBTerms] {
        if {![string match $pattern [$term getName]]} continue
        incr count
        set placed 0
        foreach pin [$term getBPins] {
            set box [$pin getBBox]
            set px [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
            set py [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
            switch $edge {
                left   { set placed [expr {abs($px - $die_x1) < 1 && $py - $core_y >= $low && $py - $core_y <= $high}] }
                top    { set placed [expr {abs($py - $die_y2) < 1 && $px - $core_x >= $low && $px - $core_x <= $high}] }
                bottom { set placed [expr {abs($py - $die_y1) < 1 && $px - $core_x >= $low && $px - $core_x <= $high}] }
            }
        }
        if {!$placed} { incr wrong }
    }
    result [expr {$count > 0 && $wrong == 0}] [format "%d ports %s on the %s edge between %.2f and %.2f um (%d elsewhere)" \
        $count $pattern $edge $low $high $wrong]
}
# The register port lies west of the test pins on the south edge
set port_east 0
set test_west 1e9
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        set box [$pin getBBox]
        set px [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
        if {[regexp {^(cfg_|clk_cfg|rst_cfg_n)} [$term getName]]} { set port_east [expr {max($port_east, $px)}] }
        if {[string match scan_* [$term getName]]} { set test_west [expr {min($test_west, $px)}] }
    }
}
result [expr {$port_east < $test_west}] [format "register port pins end at %.2f um, west of the test pins from %.2f um" $port_east $test_west]
set scan_ports [llength [lsearch -all [lmap term [$block getBTerms] { $term getName }] {scan_[io]*\[*\]}]]
result [expr {$scan_ports == 16}] "eight scan inputs and eight scan outputs ($scan_ports ports)"

# Port registers
# Each interface's pin registers stand in a strip along its own pins, at most 50 um from the die edge. Buffers and
# hold delay cells that the flow put between a port and its register are followed.
proc port_flops {net direction depth} {
    set found {}
    if {$depth > 12} { return $found }
    foreach iterm [$net getITerms] {
        if {($direction eq "INPUT" && ![$iterm isInputSignal]) || ($direction eq "OUTPUT" && ![$iterm isOutputSignal])} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} {
            lappend found $inst
        } elseif {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
            set next [[$inst findITerm [expr {$direction eq "INPUT" ? "X" : "A"}]] getNet]
            if {$next ne "NULL"} { set found [concat $found [port_flops $next $direction [expr {$depth + 1}]]] }
        }
    }
    return $found
}
foreach {pattern edge} {dm_* left res_* top cfg_* bottom} {
    set count 0
    set far 0
    foreach term [$block getBTerms] {
        if {![string match $pattern [$term getName]] || [$term getNet] eq "NULL"} continue
        foreach inst [port_flops [$term getNet] [$term getIoType] 0] {
            set box [$inst getBBox]
            switch $edge {
                left   { set distance [expr {[um [$box xMin]] - [um [$die xMin]]}] }
                top    { set distance [expr {[um [$die yMax]] - [um [$box yMax]]}] }
                bottom { set distance [expr {[um [$box yMin]] - [um [$die yMin]]}] }
            }
            incr count
            if {$distance > 50} { incr far }
        }
    }
    result [expr {$count > 0 && $far == 0}] "$count $pattern port registers within 50 um of the $edge edge ($far further)"
}

# Routing layers
set metal5 [$tech findLayer Metal5]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]
set max_layer [$block getMaxRoutingLayer]
result [expr {$max_layer == [$metal5 getRoutingLevel]}] "top signal routing layer is level $max_layer (Metal5 is [$metal5 getRoutingLevel])"
set signal_high 0
foreach term [$block getBTerms] {
    if {[$term getSigType] ne "SIGNAL"} continue
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > [$metal5 getRoutingLevel]} { incr signal_high }
        }
    }
}
result [expr {$signal_high == 0}] "no signal pin above Metal5 ($signal_high found)"
set supply_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL"} { dict incr supply_layers [$layer getName] }
        }
    }
}
set highest ""
foreach layer [dict keys $supply_layers] {
    if {$highest eq "" || [[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer $highest] getRoutingLevel]} { set highest $layer }
}
result [expr {$highest eq "TopMetal1" && ![dict exists $supply_layers TopMetal2]}] "top supply layer is $highest, nothing on TopMetal2"
result [dict exists $supply_layers Metal5] "Metal5 straps over the macros"
set supply_pins_ok 1
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set layers {}
    if {$net ne "NULL"} {
        foreach term [$net getBTerms] { foreach pin [$term getBPins] { foreach box [$pin getBoxes] { lappend layers [[$box getTechLayer] getName] } } }
    }
    if {[lsort -unique $layers] ne "TopMetal1"} { set supply_pins_ok 0 }
}
result $supply_pins_ok "VDD and VSS block pins on TopMetal1 only"

# Scan chains
# Each chain is traced from its scan_in port through buffers, inverters and its AND gates, from Q to the SCD pin of
# the next flop, to its scan_out port. Clocks and scan enables are found by walking back through the buffers.
proc pass_through {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} { return {A X 0} }
    if {[string match sg13g2_inv_* $master]} { return {A Y 1} }
    # Timing repair may swap the AND gate's inputs, so the chain can enter on either.
    if {[regexp {^scan_(in|out)_gate_[0-7]$} [$inst getName]]} { return {{A B} X 0} }
    if {$master eq "sg13g2_slgcp_1"} { return [list CLK GCLK 0] }
    return {}
}
proc driving_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach term [$net getBTerms] { if {[$term getIoType] eq "INPUT"} { return [$term getName] } }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return "" }
        set hop [pass_through [$driver getInst]]
        if {$hop eq ""} { return "" }
        set net [[[$driver getInst] findITerm [lindex $hop 0 0]] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}
# Loads of a net that continue a chain: SCD pins and ports, reached through pass-through cells, with inversions
proc chain_loads {net} {
    set found {}
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry current parity
        foreach term [$current getBTerms] {
            if {[string match scan_out* [$term getName]]} { lappend found [list port [$term getName] $parity] }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
                lappend found [list flop [$inst getName] $parity]
                continue
            }
            set hop [pass_through $inst]
            if {$hop eq "" || $pin ni [lindex $hop 0] || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} continue
            set next [[$inst findITerm [lindex $hop 1]] getNet]
            if {$next ne "NULL"} { lappend pending [list $next [expr {$parity ^ [lindex $hop 2]}]] }
        }
    }
    return $found
}
# Spare flops (spare_*) are held apart from the chains and checked with the other spares below.
proc is_spare {name} { return [regexp {^spare_[0-9]+_[a-z0-9]+_[0-9]+$} $name] }
set all_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    if {[is_spare [$inst getName]]} continue
    set master [$inst getMaster]
    if {[string match sg13g2_sdf* [$master getName]]} { incr all_flops } elseif {[$master isSequential] && ![$master isBlock] && [$master getName] ne "sg13g2_slgcp_1"} { incr plain_flops }
}
result [expr {$plain_flops == 0}] "every flop is a scan flop ($plain_flops without a scan twin)"
set enables {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [is_spare [$inst getName]]} continue
    set net [[$inst findITerm SCE] getNet]
    set source [expr {$net eq "NULL" ? "" : [driving_port $net]}]
    dict incr enables [expr {$source eq "" ? "other" : $source}]
}
result [expr {[dict keys $enables] eq "scan_en"}] "every scan enable on scan_en ($enables)"
set stitched {}
set chain_lengths {}
set chain_errors {}
for {set i 0} {$i < 8} {incr i} {
    set term [$block findBTerm "scan_in\[$i\]"]
    set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
    set length 0
    set clocks {}
    set last ""
    set ended 0
    while {$net ne "NULL"} {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            lappend chain_errors "chain $i breaks after $length flops ([llength $loads] next elements)"
            break
        }
        lassign [lindex $loads 0] kind name parity
        if {$parity} { lappend chain_errors "chain $i inverts after $length flops" }
        if {$kind eq "port"} {
            if {$name ne "scan_out\[$i\]"} { lappend chain_errors "chain $i ends at $name" }
            set ended 1
            break
        }
        if {[dict exists $stitched $name]} {
            lappend chain_errors "chain $i loops back to $name"
            break
        }
        dict set stitched $name $i
        incr length
        set last $name
        set inst [$block findInst $name]
        dict incr clocks [driving_port [[$inst findITerm CLK] getNet]]
        set net [[$inst findITerm Q] getNet]
    }
    if {!$ended && [llength $chain_errors] == 0} { lappend chain_errors "chain $i has no end" }
    lappend chain_lengths $length
    set expected [expr {$i == 0 ? "clk_cfg" : "clk_dsp"}]
    result [expr {$ended && [dict keys $clocks] eq $expected}] "chain $i: $length flops on [dict keys $clocks] (expected $expected only)"
    result [expr {$last ne "" && ![regexp {/(first_stage|stages\\\[[0-9]\\\])} $last]}] "chain $i does not end on a synchronizer stage ($last)"
}
foreach text [lrange $chain_errors 0 9] { puts "      $text" }
result [expr {[llength $chain_errors] == 0}] "eight chains from scan_in to scan_out ([llength $chain_errors] faults)"
result [expr {[dict size $stitched] == $all_flops}] "every scan flop on one chain ([dict size $stitched] of $all_flops)"
set dsp_lengths [lrange $chain_lengths 1 end]
set shortest [tcl::mathfunc::min {*}$dsp_lengths]
set longest [tcl::mathfunc::max {*}$dsp_lengths]
set spread [expr {$shortest > 0 ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
result [expr {$spread <= 5.0}] [format "clk_dsp chains %s within 5%% (%.2f%%)" $dsp_lengths $spread]

# Spare cells
# Clusters of spare_CLUSTER_KIND_INDEX cells from flow/spares.tcl, each with the mix below and its own hold ties. They
# number 0.8 to 1.5% of the other standard cells, and each cluster has a neighbour within 320 um (a 280 um lattice
# plus the 40 um that a cluster may move to find room).
set spare_mix {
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
    hold  sg13g2_tielo     4
}
set spare_masters [dict create]
set wanted [dict create]
foreach {kind master count} $spare_mix {
    dict set spare_masters $kind $master
    dict set wanted $kind $count
}
set spare_gates 0
set other_cells 0
set clusters [dict create]
set wrong_master {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    if {![regexp {^spare_([0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> cluster kind]} {
        incr other_cells
        continue
    }
    dict lappend clusters $cluster [list $kind $inst]
    if {$kind ne "hold"} { incr spare_gates }
    if {![dict exists $spare_masters $kind] || [$master getName] ne [dict get $spare_masters $kind]} { lappend wrong_master [$inst getName] }
}
set share [expr {$other_cells ? 100.0 * $spare_gates / $other_cells : 0}]
result [expr {$share >= 0.8 && $share <= 1.5}] [format "%d spare gates in %d clusters, %.2f%% of %d cells (0.8 to 1.5%%)" \
    $spare_gates [dict size $clusters] $share $other_cells]

set short_clusters {}
dict for {cluster members} $clusters {
    set counts [dict create]
    foreach member $members { dict incr counts [lindex $member 0] }
    if {[lsort -stride 2 $counts] ne [lsort -stride 2 $wanted]} { lappend short_clusters $cluster }
}
result [expr {[dict size $clusters] > 0 && ![llength $short_clusters] && ![llength $wrong_master]}] \
    "every cluster holds the full mix ([llength $short_clusters] clusters off: [lrange $short_clusters 0 4]; wrong cells: [lrange $wrong_master 0 4])"

# Spacing, from each cluster's centre to the nearest other one
set centres {}
dict for {cluster members} $clusters {
    set xs {}
    set ys {}
    foreach member $members {
        set box [[lindex $member 1] getBBox]
        lappend xs [um [$box xMin]] [um [$box xMax]]
        lappend ys [um [$box yMin]] [um [$box yMax]]
    }
    lappend centres [list $cluster [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}
set largest 0
set loneliest ""
foreach centre $centres {
    lassign $centre cluster x y
    set nearest 1e9
    foreach other $centres {
        if {[lindex $other 0] eq $cluster} continue
        set nearest [expr {min($nearest, hypot([lindex $other 1] - $x, [lindex $other 2] - $y))}]
    }
    if {$nearest > $largest} { set largest $nearest; set loneliest $cluster }
}
result [expr {[llength $centres] > 1 && $largest <= 320}] \
    [format "largest gap to a neighbouring cluster %.1f um, at cluster %s (at most 320)" $largest $loneliest]

# Reach, from points every 20 um on the rows, clear of macros and keep-outs, to the nearest cluster centre. A 280 um
# lattice leaves at most 198 um, and 40 um more where a cluster had to move.
set obstacles {}
foreach blockage [$block getBlockages] { lappend obstacles [$blockage getBBox] }
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { lappend obstacles [$inst getBBox] } }
set farthest 0
set farthest_point {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {([$box yMin] - [$rows yMin]) % [ord::microns_to_dbu 20] >= [$box dy]} continue
    set y [expr {[um [$box yMin]] + $row_height / 2}]
    for {set x [expr {[um [$box xMin]] + 10}]} {$x < [um [$box xMax]]} {set x [expr {$x + 20}]} {
        set covered 0
        foreach obstacle $obstacles {
            if {$x >= [um [$obstacle xMin]] && $x <= [um [$obstacle xMax]] && $y >= [um [$obstacle yMin]] && $y <= [um [$obstacle yMax]]} { set covered 1; break }
        }
        if {$covered} continue
        set nearest 1e9
        foreach centre $centres { set nearest [expr {min($nearest, hypot([lindex $centre 1] - $x, [lindex $centre 2] - $y))}] }
        if {$nearest > $farthest} { set farthest $nearest; set farthest_point [list [expr {$x - $core_x}] [expr {$y - $core_y}]] }
    }
}
if {[llength $centres]} {
    result [expr {$farthest <= 240}] [format "every row point within %.1f um of a cluster, farthest at %s (at most 240)" \
        $farthest [lmap value $farthest_point { format %.0f $value }]]
} else {
    result 0 "every row point within 240 um of a cluster (no cluster found)"
}

# Connections
# Every spare input sits on a hold net: driven by a tie cell of its own cluster, with only that cluster's spares as
# loads. No spare output drives anything, no spare lies on a chain, and no spare clock pin is reached from a clock port.
# On an ECO database the spares that its log lists as used (CHECK_ECO_CHANGES) are held to the opposite: every input
# driven off the hold nets and the output loaded.
set used {}
if {[info exists ::env(CHECK_ECO_CHANGES)]} {
    set stream [open $::env(CHECK_ECO_CHANGES)]
    set found 0
    while {[gets $stream line] >= 0} {
        if {[regexp {^spares used: (\d+) \((.*)\)$} $line -> count names]} {
            set used [split [string map {", " ,} $names] ,]
            set found [expr {$count == [llength $used]}]
        }
    }
    close $stream
    result $found "ECO log $::env(CHECK_ECO_CHANGES) lists the spares used"
}
set used_wrong {}
set untied {}
set driving {}
set chained {}
set clocked {}
set touch_wrong {}
dict for {cluster members} $clusters {
    foreach member $members {
        lassign $member kind inst
        set name [$inst getName]
        if {$name in $used} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [string match spare_*_held_* [$net getName]]} { lappend used_wrong [$iterm getName]; continue }
                set sinks [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
                if {[$iterm isOutputSignal] && $sinks < 1} { lappend used_wrong [$iterm getName] }
                if {[$iterm isInputSignal] && ![llength [$net getBTerms]]} {
                    set drivers [lmap other [$net getITerms] { expr {[$other isOutputSignal] ? $other : [continue]} }]
                    if {![llength $drivers]} { lappend used_wrong [$iterm getName] }
                }
            }
            continue
        }
        if {$kind eq "flop" ? [$inst isDoNotTouch] : ![$inst isDoNotTouch]} { lappend touch_wrong $name }
        if {[dict exists $stitched $name]} { lappend chained $name }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                if {$kind eq "hold"} continue
                if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} { lappend driving [$iterm getName] }
                continue
            }
            set tied [expr {$net ne "NULL" && ![llength [$net getBTerms]]}]
            if {$tied} {
                foreach other [$net getITerms] {
                    set other_name [[$other getInst] getName]
                    if {![regexp "^spare_${cluster}_" $other_name]} { set tied 0 }
                    if {[$other isOutputSignal] && ![string match "spare_${cluster}_hold_*" $other_name]} { set tied 0 }
                }
            }
            if {!$tied} { lappend untied [$iterm getName] }
            if {[[$iterm getMTerm] getName] eq "CLK" && $net ne "NULL" && [driving_port $net] ne ""} { lappend clocked [$iterm getName] }
        }
    }
}
if {[info exists ::env(CHECK_ECO_CHANGES)]} {
    set gates [expr {$spare_gates - [llength $used]}]
    result [expr {![llength $used_wrong]}] "spares used: [llength $used] of $spare_gates, each input driven and output loaded\
        ([llength $used_wrong] pins wrong: [lrange $used_wrong 0 4]); $gates spare gates left"
}
result [expr {![llength $untied]}] "every unused spare input held by its cluster's tie cells ([llength $untied] not: [lrange $untied 0 4])"
result [expr {![llength $driving]}] "no unused spare output connected ([llength $driving] connected: [lrange $driving 0 4])"
result [expr {![llength $chained]}] "no spare on a scan chain ([llength $chained] found: [lrange $chained 0 4])"
result [expr {![llength $clocked]}] "no spare clock pin on a clock tree ([llength $clocked] found: [lrange $clocked 0 4])"
result [expr {![llength $touch_wrong]}] "dont_touch on every spare but the flops ([llength $touch_wrong] wrong: [lrange $touch_wrong 0 4])"

# Don't use
set config [open $::env(TLDE_ROOT)/flow/config.mk]
set dont_use {}
foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*export\s+DONT_USE_CELLS\s*\+?=\s*(.*)$} $line -> cells]} { lappend dont_use {*}$cells }
}
close $config
set missing [lmap cell $banned { if {$cell in $dont_use} continue; set cell }]
result [expr {![llength $missing]}] "DONT_USE_CELLS lists $banned (missing: $missing)"
result [expr {$banned_found == 0}] "no instance of a banned cell ($banned_found found)"

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
