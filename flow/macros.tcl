# Macro placement: the pilot store stack on the west, the profile banks on the east

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]

# Place one macro at core coordinates (lower-left corner of its outline) and fix it
proc place_at {inst x y orient} {
    global core_x core_y
    $inst setOrient $orient
    $inst setLocation [ord::microns_to_dbu [expr {$core_x + $x}]] [ord::microns_to_dbu [expr {$core_y + $y}]]
    $inst setPlacementStatus FIRM
    puts [format "%-48s %-4s %9.2f %9.2f" [$inst getName] $orient $x $y]
}

# Find the instances of one macro master, sorted by name
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found [list [$inst getName] $inst] }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

# Keep-out beside one macro, in core coordinates
proc keep_out {x1 y1 x2 y2} {
    global core_x core_y
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [ord::microns_to_dbu [expr {$core_x + $x1}]] [ord::microns_to_dbu [expr {$core_y + $y1}]] \
        [ord::microns_to_dbu [expr {$core_x + $x2}]] [ord::microns_to_dbu [expr {$core_y + $y2}]]]
    return $blockage
}

# Stacks
# Each stack is listed from the north edge down: macro, orientation, then the space below it. A channel lies between
# two pin edges, and a back gap of 10 um between two macros' backs. Positions follow the core size of floorplan.tcl.
proc position {value} { return [expr {round($value * 1000) / 1000.0}] }

# Pilot store stack
# SP macros are 784.48 x 191.34 um with every signal pin on the bottom edge. R0 faces the pins south and MX north, so
# slots 3 and 2 share the upper 120 um channel and slots 1 and 0 the lower one, with their backs 10 um apart. The
# stack is flush with the west and north core edges.
set store [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist]
if {[llength $store] != 4} { error "expected 4 pilot store macros, found [llength $store]" }
set store_width 784.48
set store_height 191.34
set store_stack {
    3 R0 channel 120
    2 MX back     10
    1 R0 channel 120
    0 MX edge      0
}
set y $core_height
foreach {slot orient below space} $store_stack {
    set y [position [expr {$y - $store_height}]]
    place_at [lindex $store $slot] 0 $y $orient
    if {$orient eq "R0"} {
        keep_out 0 [expr {$y - 10}] [expr {$store_width + 20}] $y
    } else {
        keep_out 0 [expr {$y + $store_height}] [expr {$store_width + 20}] [expr {$y + $store_height + 10}]
    }
    keep_out $store_width $y [expr {$store_width + 20}] [expr {$y + $store_height}]
    # The 10 um gap between two backs is too narrow for useful logic. Its keep-out reaches across the 20 um side halo
    # too: in run r17 a row in the gap took cells and fill up to 0.3 um from the stack's edge, between the corners of
    # slots 1 and 2, and their n-well stood too close to slot 1's (NW.b1).
    if {$below eq "back"} { keep_out 0 [expr {$y - $space}] [expr {$store_width + 20}] $y }
    set y [position [expr {$y - $space}]]
}

# Profile bank stack
# 2P macros are 685.49 x 219.77 um, pins on the bottom edge as well. Each group's odd and even banks face one 130 um
# channel, and the groups sit back to back 10 um apart. The stack is flush with the east and north core edges.
set bank_width 685.49
set bank_height 219.77
set bank_x [position [expr {$core_width - $bank_width}]]
set bank_stack {
    g1_p1 R0 channel 130
    g1_p0 MX back     10
    g2_p1 R0 channel 130
    g2_p0 MX edge      0
}
set y $core_height
foreach {name orient below space} $bank_stack {
    set y [position [expr {$y - $bank_height}]]
    set matches [lsearch -all -inline -regexp [lmap inst [macros_of RM_IHPSG13_2P_512x32_c2_bm_bist] { $inst getName }] "bank_${name}(\\.|/|$)"]
    if {[llength $matches] != 1} { error "expected one profile bank bank_${name}, found [llength $matches]" }
    place_at [$block findInst [lindex $matches 0]] $bank_x $y $orient
    if {$orient eq "R0"} {
        keep_out [expr {$bank_x - 20}] [expr {$y - 10}] [expr {$bank_x + $bank_width}] $y
    } else {
        keep_out [expr {$bank_x - 20}] [expr {$y + $bank_height}] [expr {$bank_x + $bank_width}] [expr {$y + $bank_height + 10}]
    }
    keep_out [expr {$bank_x - 20}] $y $bank_x [expr {$y + $bank_height}]
    if {$below eq "back"} { keep_out [expr {$bank_x - 20}] [expr {$y - $space}] [expr {$bank_x + $bank_width}] $y }
    set y [position [expr {$y - $space}]]
}
