# Read-back of the hand-off views against the layout

set views $::env(VIEWS_BUILD)
set failures {}

# Layout
# A database of its own, so that the netlist below links against the cell views alone.
set layout [odb::dbDatabase_create]
odb::read_db $layout $::env(VIEWS_DB)
set layout_block [[$layout getChip] getBlock]
set die [$layout_block getDieArea]
set core [$layout_block getCoreArea]

# Netlist against the cell views
read_lef $::env(TECH_LEF)
foreach lef $::env(VIEWS_LEFS) { read_lef $lef }
foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_verilog $views/tlde.v
link_design tlde
set block [ord::get_db_block]
set ports [lsort [lmap term [$block getBTerms] { $term getName }]]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signals [lsearch -all -inline -not -regexp [lmap term [$master getMTerms] { $term getSigType }] {POWER|GROUND}]
    if {![llength $signals]} { lappend failures "tlde.v holds the physical-only cell [$inst getName]"; break }
}
set layout_ports {}
foreach term [$layout_block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} { lappend layout_ports [$term getName] }
}
set layout_ports [lsort $layout_ports]
if {$ports ne $layout_ports} { lappend failures "the ports of tlde.v differ from the signal ports of the layout" }
puts "tlde.v: [llength $ports] ports, [llength [$block getInsts]] instances"

# Parasitics, each corner
# Every net with a driver and a load must be annotated from the SPEF. Drivers without a load (the unread outputs of
# the two-port banks, for example) have no net in it and are skipped. Capacitance scales fall from slow to fast.
set scales {}
foreach corner {slow typ fast} {
    set spef $views/tlde_$corner.spef
    set file [open $spef]
    while {[gets $file line] >= 0 && ![string match "*NAME_MAP*" $line]} {
        regexp {^\*C_UNIT ([0-9.]+) PF} $line -> scale
    }
    close $file
    if {![info exists scale]} {
        lappend failures "tlde_$corner.spef has no C_UNIT in pF"
        continue
    }
    dict set scales $corner $scale
    unset scale

    read_spef $spef
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers.\n(.*?)Found (\d+) partially} $annotation -> count drivers partial]} {
        lappend failures "no annotation report after reading tlde_$corner.spef"
        continue
    }
    set unannotated {}
    foreach driver [split [string trim $drivers] \n] {
        set driver [string trim $driver]
        set slash [string last / $driver]
        set net NULL
        if {[set term [$block findBTerm $driver]] ne "NULL"} {
            set net [$term getNet]
        } elseif {$slash >= 0 && [set inst [$block findInst [string range $driver 0 [expr {$slash - 1}]]]] ne "NULL"} {
            set net [[$inst findITerm [string range $driver [expr {$slash + 1}] end]] getNet]
        }
        if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} { lappend unannotated $driver }
    }
    puts "tlde_$corner.spef: capacitance x [dict get $scales $corner], $count drivers without parasitics,\
        [llength $unannotated] of them with loads, $partial partly annotated"
    if {[llength $unannotated]} {
        lappend failures "[llength $unannotated] drivers have no parasitics in tlde_$corner.spef, for example [lrange $unannotated 0 4]"
    }
    if {$partial > 0} { lappend failures "$partial drivers are partly annotated in tlde_$corner.spef" }
}
if {[dict size $scales] == 3} {
    lassign [dict values $scales] slow typ fast
    if {!($slow > $typ && $typ > $fast)} { lappend failures "SPEF capacitance scales do not fall from slow to fast: $scales" }
}

# Abstract against the layout
# Every pin of the layout, supplies included, must stand in the LEF with exactly its shapes, taken from the die's
# lower left corner.
read_lef $views/tlde.lef
set macro [[ord::get_db] findMaster tlde]
if {$macro eq "NULL"} { error "tlde.lef holds no macro tlde" }
if {[$macro getWidth] != [$die dx] || [$macro getHeight] != [$die dy]} {
    lappend failures "tlde.lef is [$macro getWidth] x [$macro getHeight], the die [$die dx] x [$die dy] (database units)"
}

proc shapes_of_layout {term origin_x origin_y} {
    set shapes {}
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] - $origin_x}] [expr {[$box yMin] - $origin_y}] \
                [expr {[$box xMax] - $origin_x}] [expr {[$box yMax] - $origin_y}]]
        }
    }
    return [lsort $shapes]
}

proc shapes_of_lef {term} {
    set shapes {}
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort $shapes]
}

set signal_pins {}
set supply_pins {}
set moved {}
foreach term [$layout_block getBTerms] {
    set name [$term getName]
    set pin [$macro findMTerm $name]
    if {$pin eq "NULL"} {
        lappend failures "tlde.lef lacks the pin $name"
        continue
    }
    if {[$pin getSigType] ne [$term getSigType] || [$pin getIoType] ne [$term getIoType]} {
        lappend failures "tlde.lef gives $name as [$pin getSigType] [$pin getIoType], the layout as [$term getSigType] [$term getIoType]"
    }
    if {[shapes_of_lef $pin] ne [shapes_of_layout $term [$die xMin] [$die yMin]]} { lappend moved $name }
    if {[$term getSigType] in {POWER GROUND}} { lappend supply_pins $name } else { lappend signal_pins $name }
}
if {[llength $moved]} {
    lappend failures "[llength $moved] pins of tlde.lef differ in shape or place from the layout, for example [lrange $moved 0 4]"
}
if {[llength [$macro getMTerms]] != [llength [$layout_block getBTerms]]} {
    lappend failures "tlde.lef has [llength [$macro getMTerms]] pins, the layout [llength [$layout_block getBTerms]]"
}

# Supplies and obstructions
# The supply pins must be TopMetal1 stripes, and every layer from Metal1 to TopMetal1 must be blocked over the
# whole core, so that the chip reaches the block only on TopMetal2.
set supplies {}
foreach name $supply_pins {
    set layers [lsort -unique [lmap shape [shapes_of_lef [$macro findMTerm $name]] { lindex $shape 0 }]]
    if {$layers ne "TopMetal1"} { lappend failures "supply pin $name of tlde.lef is on $layers, not TopMetal1" }
    lappend supplies [[$macro findMTerm $name] getSigType]
}
if {[lsort -unique $supplies] ne {GROUND POWER}} { lappend failures "tlde.lef lacks a power or a ground pin" }
set core_box [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
    [expr {[$core xMax] - [$die xMin]}] [expr {[$core yMax] - [$die yMin]}]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set covered 0
    foreach box [$macro getObstructions] {
        if {[[$box getTechLayer] getName] ne $layer} continue
        lassign $core_box x0 y0 x1 y1
        if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} { set covered 1 }
    }
    if {!$covered} { lappend failures "tlde.lef has no obstruction over the whole core on $layer" }
}
puts "tlde.lef: [llength $signal_pins] signal and [llength $supply_pins] supply pins, [llength [$macro getObstructions]]\
    obstructions, every pin as in the layout: [expr {[llength $moved] ? "no" : "yes"}]"

# Feed points
# The IR figure assumes the chip's TopMetal2 straps meet our stripes at these points, so each must lie on a
# TopMetal1 stripe of its own net in the abstract.
set points 0
set off {}
set file [open $::env(VIEWS_SOURCES)]
while {[gets $file line] >= 0} {
    if {[regexp {^sources\.(\w+)} $line -> net]} continue
    if {![regexp {\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\]} $line -> layer x y]} continue
    incr points
    set x [expr {round($x * 1000) - [$die xMin]}]
    set y [expr {round($y * 1000) - [$die yMin]}]
    set found 0
    set pin [$macro findMTerm $net]
    if {$pin ne "NULL"} {
        foreach shape [shapes_of_lef $pin] {
            lassign $shape shape_layer x0 y0 x1 y1
            if {$shape_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set found 1; break }
        }
    }
    if {!$found} { lappend off "$net $layer $x $y" }
}
close $file
if {!$points} { lappend failures "no feed points in [file tail $::env(VIEWS_SOURCES)]" }
if {[llength $off]} { lappend failures "[llength $off] feed points lie on no supply pin of tlde.lef, for example [lrange $off 0 2]" }
puts "feed points: $points, [expr {$points - [llength $off]}] on a supply pin of their net"

# Pin list
# Every signal port stands once on an edge, on the side that the floorplan gives its interface, and the supplies on
# the core. The demodulator takes the lower half of the west edge.
set sides {clk_dsp west rst_dsp_n west dm_* west res_* north clk_cfg south rst_cfg_n south cfg_* south scan_* south}
set half_height [expr {[$die dy] / 2000.0}]
set file [open $views/pins.txt]
gets $file
set edge_pins {}
set core_pins {}
while {[gets $file line] >= 0} {
    lassign $line edge order name direction layer x y
    if {$edge eq "core"} {
        lappend core_pins $name
        continue
    }
    lappend edge_pins $name
    foreach {pattern side} $sides {
        if {![string match $pattern $name]} continue
        if {$edge ne $side} { lappend failures "pins.txt puts $name on the $edge edge, the floorplan on the $side edge" }
        break
    }
    if {[string match dm_* $name] && $y > $half_height} { lappend failures "pins.txt puts $name above the lower half of the west edge" }
}
close $file
if {[lsort $edge_pins] ne $ports} { lappend failures "pins.txt edge pins differ from the ports of tlde.v" }
if {[lsort -unique $core_pins] ne [lsort $supply_pins]} { lappend failures "pins.txt supply pins differ from tlde.lef" }
puts "pins.txt: [llength $edge_pins] edge pins, [llength $core_pins] supply stripes"

# Timing models
# Each corner's model must carry exactly the pins of the abstract (the supplies come as plain pins), and
# clock-to-output must fall from slow to fast.
set clock_to_output {}
foreach corner {slow typ fast} {
    read_liberty $views/tlde_$corner.lib
    set cell [get_lib_cells tlde_$corner/tlde]
    set pins {}
    foreach pin [get_lib_pins -of_objects $cell] {
        if {![$pin is_bus]} { lappend pins [get_name $pin] }
    }
    if {[lsort $pins] ne [lsort [concat $ports $supply_pins]]} {
        lappend failures "tlde_$corner.lib pins differ from the pins of tlde.lef"
    }
    set file [open $views/tlde_$corner.lib]
    set text [read $file]
    close $file
    if {![regexp {pin\("res_data\[0\]"\).*?cell_rise.*?values\("([0-9.]+),} $text -> delay]} {
        lappend failures "tlde_$corner.lib has no clock-to-output arc on res_data\[0\]"
        continue
    }
    dict set clock_to_output $corner $delay
    puts "tlde_$corner.lib: [llength $pins] pins, clk_dsp to res_data\[0\] [format %.3f $delay] ns at the smallest load"
}
if {[dict size $clock_to_output] == 3} {
    lassign [dict values $clock_to_output] slow typ fast
    if {!($slow > $typ && $typ > $fast)} { lappend failures "clock-to-output does not fall from slow to fast: $clock_to_output" }
}

if {[llength $failures]} {
    puts "views check failed:"
    foreach failure $failures { puts "  $failure" }
    exit 1
}
puts "views check passed"
