# Read-back of the hand-off views

set views $::env(VIEWS_BUILD)
set spef [expr {[info exists ::env(VIEWS_SPEF)] && $::env(VIEWS_SPEF) ne "" ? $::env(VIEWS_SPEF) : "$views/tlde.spef"}]
set failures {}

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
puts "tlde.v: [llength $ports] ports, [llength [$block getInsts]] instances"

# Parasitics
# Every net with a driver and a load must be annotated from the SPEF. Drivers without a load (the unread outputs of
# the two-port banks, for example) have no net in it and are skipped.
read_spef $spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers.\n(.*?)Found (\d+) partially} $annotation -> count drivers partial]} {
    lappend failures "no annotation report after reading [file tail $spef]"
} else {
    set unannotated {}
    foreach driver [split [string trim $drivers] \n] {
        set driver [string trim $driver]
        set slash [string last / $driver]
        if {$slash < 0} {
            set net [[$block findBTerm $driver] getNet]
        } else {
            set inst [$block findInst [string range $driver 0 [expr {$slash - 1}]]]
            set net [[$inst findITerm [string range $driver [expr {$slash + 1}] end]] getNet]
        }
        if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} { lappend unannotated $driver }
    }
    puts "[file tail $spef]: $count drivers without parasitics, [llength $unannotated] of them with loads, $partial partly annotated"
    if {[llength $unannotated]} {
        lappend failures "[llength $unannotated] drivers have no parasitics in [file tail $spef], for example [lrange $unannotated 0 4]"
    }
    if {$partial > 0} { lappend failures "$partial drivers are partly annotated in [file tail $spef]" }
}

# Abstract
# Signal pins must match the netlist's ports, and the supplies must be TopMetal1 pins.
read_lef $views/tlde.lef
set macro [[ord::get_db] findMaster tlde]
if {$macro eq "NULL"} { error "tlde.lef holds no macro tlde" }
set signal_pins {}
set supply_pins {}
set supplies {}
foreach term [$macro getMTerms] {
    set name [$term getName]
    if {[$term getSigType] ni {POWER GROUND}} { lappend signal_pins $name; continue }
    set layers {}
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] { lappend layers [[$box getTechLayer] getName] }
    }
    set layers [lsort -unique $layers]
    if {$layers ne "TopMetal1"} { lappend failures "supply pin $name of tlde.lef is on $layers, not TopMetal1" }
    lappend supply_pins $name
    lappend supplies [$term getSigType]
}
if {[lsort $signal_pins] ne $ports} { lappend failures "tlde.lef signal pins differ from the ports of tlde.v" }
if {[lsort -unique $supplies] ne {GROUND POWER}} { lappend failures "tlde.lef lacks a power or a ground pin" }
if {![llength [$macro getObstructions]]} { lappend failures "tlde.lef has no obstructions" }
puts "tlde.lef: [llength $signal_pins] signal and [llength $supplies] supply pins, [llength [$macro getObstructions]] obstructions"

# Pin list
# Every signal port stands once on an edge, and the supplies on the core.
set file [open $views/pins.txt]
gets $file
set edge_pins {}
set core_pins {}
while {[gets $file line] >= 0} {
    lassign $line edge order name
    if {$edge eq "core"} { lappend core_pins $name } else { lappend edge_pins $name }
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

if {[llength $failures]} { error "views check failed:\n[join $failures \n]" }
puts "views check passed"
