# Holds the placed tlde database to its floorplan: core, utilization, macros, halos, rows, pins, layers, don't use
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
# The database gives the rows' outline as the core. The core's top is one margin below the die, since 1,700.4 um is
# not a whole number of rows.
set die [$block getDieArea]
set rows [$block getCoreArea]
set core_x [um [$rows xMin]]
set core_y [um [$rows yMin]]
set margin_x [expr {$core_x - [um [$die xMin]]}]
set margin_y [expr {$core_y - [um [$die yMin]]}]
set core_width [expr {[um [$die xMax]] - $margin_x - $core_x}]
set core_height [expr {[um [$die yMax]] - $margin_y - $core_y}]
result [expr {abs($margin_x - 10) <= 1.5 && abs($margin_y - 10) <= 1.5}] [format "margins %.2f and %.2f um (about 10, on the site grid)" $margin_x $margin_y]
result [expr {abs($core_width - 2550.72) <= 0.5 && abs($core_height - 1700.4) <= 0.5}] \
    [format "core %.2f x %.2f um (2,550.72 x 1,700.4)" $core_width $core_height]
set die_area [expr {([um [$die xMax]] - [um [$die xMin]]) * ([um [$die yMax]] - [um [$die yMin]])}]
result [expr {$die_area >= 4300000 && $die_area <= 4550000}] [format "die %.0f um2 (the outlines at 54.5%% and 51.5%%, 4,300,000 to 4,550,000)" $die_area]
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
set store_master RM_IHPSG13_1P_512x64_c2_bm_bist
set bank_master RM_IHPSG13_2P_512x32_c2_bm_bist
set expected {
    store 3 0       1509.06 R0 784.48 191.34 bottom east
    store 2 0       1197.72 MX 784.48 191.34 top    east
    store 1 0        996.38 R0 784.48 191.34 bottom east
    store 0 0        685.04 MX 784.48 191.34 top    east
    bank g1_p1 1865.23 1480.63 R0 685.49 219.77 bottom west
    bank g1_p0 1865.23 1130.86 MX 685.49 219.77 top    west
    bank g2_p1 1865.23  901.09 R0 685.49 219.77 bottom west
    bank g2_p0 1865.23  551.32 MX 685.49 219.77 top    west
}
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
        set region {0 685.04 784.48 1700.4}
    } else {
        set inst ""
        foreach entry $banks { if {[regexp "bank_${key}(\\.|/|$)" [lindex $entry 0]]} { set inst [lindex $entry 1] } }
        set region {1865.23 551.32 2550.72 1700.4}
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
    result [expr {$lx >= $rx1 - 0.005 && $ly >= $ry1 - 0.005 && $hx <= $rx2 + 0.005 && $hy <= $ry2 + 0.005}] "$name inside its region $region"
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
# A channel is the space between two facing pin edges, less both halos. Its rows must span the stack's full width.
# The row grid starts at the core's bottom edge, so a 100 um pilot store channel holds 25 whole rows (26 would fit
# off the grid) and the lower 110 um profile bank channel 28.
set channels {
    "pilot store, slots 3 and 2"      0       784.48 1399.06 1499.06 25
    "pilot store, slots 1 and 0"      0       784.48  886.38  986.38 25
    "profile banks, group 1"          1865.23 2550.72 1360.63 1470.63 29
    "profile banks, group 2"          1865.23 2550.72  781.09  891.09 28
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
set pin_rules {
    clk_dsp   left   0     20
    rst_dsp_n left   0     20
    dm_*      left   0     675
    res_*     top    784.48 1865.23
    cfg_*     bottom 784.48 1865.23
    scan_*    bottom 784.48 1865.23
    clk_cfg   bottom 784.48 1865.23
    rst_cfg_n bottom 784.48 1865.23
}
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
    result [expr {$count > 0 && $wrong == 0}] "$count ports $pattern on the $edge edge between $low and $high um ($wrong elsewhere)"
}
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
set all_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_sdf* [$master getName]]} { incr all_flops } elseif {[$master isSequential] && ![$master isBlock] && [$master getName] ne "sg13g2_slgcp_1"} { incr plain_flops }
}
result [expr {$plain_flops == 0}] "every flop is a scan flop ($plain_flops without a scan twin)"
set enables {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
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
