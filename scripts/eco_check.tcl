# Kit-update ECO against its own targets: banned cells, SRAMs, pins and grid, change count, clk_dsp tree
# Run: ECO_DB=build/eco/6_final.odb ECO_FROZEN=build/flow/6_final.odb ECO_SPEF=<ECO slow SPEF> openroad -exit scripts/eco_check.tcl

set banned {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_mux4_1}
set change_limit_pct 8.0
set failures 0

proc target {ok text} {
    if {$ok} { puts "PASS  $text" } else { puts "FAIL  $text"; incr ::failures }
}

foreach name {ECO_DB ECO_FROZEN ECO_SPEF} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} { error "$name names no file" }
}

# Both databases
# The frozen one is read into a second database, so that both stay open side by side.
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set frozen_db [odb::dbDatabase_create]
odb::read_db $frozen_db $::env(ECO_FROZEN)
set frozen [[$frozen_db getChip] getBlock]

# Standard cells by name and master
# Fill and well taps are left out on both sides, and so are macros. Every other instance counts once: added or removed
# when its name is in one database only, resized when its master differs.
proc cells {block} {
    set found [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        dict set found [$inst getName] [$master getName]
    }
    return $found
}
set before [cells $frozen]
set after [cells $block]
set added 0
set resized 0
dict for {name master} $after {
    if {![dict exists $before $name]} {
        incr added
    } elseif {[dict get $before $name] ne $master} {
        incr resized
    }
}
set removed [llength [lmap name [dict keys $before] { if {[dict exists $after $name]} continue; set name }]]
set changed [expr {$added + $removed + $resized}]
set changed_pct [expr {100.0 * $changed / [dict size $before]}]

# Banned cells
set found 0
dict for {name master} $after {
    if {$master in $banned} { incr found }
}
target [expr {$found == 0}] "no instance of a banned cell ($found found)"

# SRAMs
# Each macro keeps its name, master, place, orientation and fixed status.
set macro_faults {}
set macros 0
foreach inst [$frozen getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    set name [$inst getName]
    set now [$block findInst $name]
    if {$now eq "NULL"} {
        lappend macro_faults "$name missing"
        continue
    }
    set was [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    set is [list [[$now getMaster] getName] {*}[$now getLocation] [$now getOrient] [$now getPlacementStatus]]
    if {$was ne $is} { lappend macro_faults "$name was {$was}, is {$is}" }
}
set macros_now [llength [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]]
if {$macros_now != $macros} { lappend macro_faults "$macros_now macros, frozen $macros" }
foreach fault [lrange $macro_faults 0 4] { puts "      $fault" }
target [expr {$macros > 0 && [llength $macro_faults] == 0}] "$macros SRAMs keep master, place, orientation and status ([llength $macro_faults] changed)"

# Block pins
proc pin_shapes {block} {
    set shapes {}
    foreach term [$block getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                lappend shapes [list [$term getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort $shapes]
}
set pins_before [pin_shapes $frozen]
set pins_after [pin_shapes $block]
target [expr {[llength $pins_before] > 0 && $pins_before eq $pins_after}] \
    "block pins unchanged ([llength $pins_before] shapes frozen, [llength $pins_after] now)"

# Power grid
# Every shape and via of the supply nets' special wiring, by net, layer or via and box.
proc grid_shapes {block} {
    set shapes {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} { set via [$box getBlockVia] }
                    set layer [$via getName]
                } else {
                    set layer [[$box getTechLayer] getName]
                }
                lappend shapes "[$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
    return [lsort $shapes]
}
set grid_before [grid_shapes $frozen]
set grid_after [grid_shapes $block]
target [expr {[llength $grid_before] > 0 && $grid_before eq $grid_after}] \
    "power grid unchanged ([llength $grid_before] shapes frozen, [llength $grid_after] now)"

# Change count
target [expr {$changed_pct <= $change_limit_pct}] [format "%d of %d standard cells added, removed or resized, %.2f%% (at most %.0f%%):\
    %d added, %d removed, %d resized" $changed [dict size $before] $changed_pct $change_limit_pct $added $removed $resized]

# clk_dsp tree
# scripts/clock_report.tcl runs in a session of its own on the ECO database with the ECO's slow SPEF. Only its
# insertion delay and skew are ECO targets here.
set status [catch {exec env CLOCK_DB=$::env(ECO_DB) CLOCK_SPEF=$::env(ECO_SPEF) CLOCK_INSERTION_MAX=2.7 CLOCK_SKEW_MAX=0.6 \
    openroad -no_init -no_splash -exit scripts/clock_report.tcl 2>@1} report]
set insertion ""
set skew ""
foreach line [split $report "\n"] {
    regexp {^insertion delay, max\s+([-\d.]+)} $line -> insertion
    regexp {^skew\s+([-\d.]+)} $line -> skew
}
if {$insertion eq "" || $skew eq ""} {
    puts $report
    target 0 "clock report gave no insertion delay or skew"
} else {
    target [expr {$insertion <= 2.7}] [format "clk_dsp insertion delay %.3f ns (at most 2.7)" $insertion]
    target [expr {$skew <= 0.6}] [format "clk_dsp skew %.3f ns (at most 0.6)" $skew]
}

if {$failures} {
    puts "eco_check: $failures FAIL"
    exit 1
}
puts "eco_check: all PASS"
