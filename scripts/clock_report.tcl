# clk_dsp insertion delay, skew and SRAM clock offsets at the slow corner, on a database with a built tree

set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$::env(FLOW_BUILD)/6_final.odb"}]
if {![file exists $database]} { error "no database at $database" }
read_db $database
define_corners slow
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
set ::clock_tree_built 1
read_sdc constraints/tlde_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Limits
proc limit {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set insertion_limit [limit CLOCK_INSERTION_MAX 2.7]
set skew_limit [limit CLOCK_SKEW_MAX 0.6]
set offset_min [limit SRAM_OFFSET_MIN 1.1]
set offset_max [limit SRAM_OFFSET_MAX 1.4]
set spread_limit [limit SRAM_SPREAD_MAX 0.1]

# Tree present
# Before the tree the clock port drives the registers itself, and every figure below would read as a perfect tree.
set block [ord::get_db_block]
set port_net [[$block findBTerm clk_dsp] getNet]
set direct 0
foreach pin [all_registers -clock_pins] {
    if {[[sta::sta_to_db_pin $pin] getNet] eq $port_net} { incr direct }
}
if {$direct} { error "$database has no clock tree: the clk_dsp port drives $direct clock pins directly" }

# Parasitics
# A routed database is extracted, anything earlier is estimated from placement.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed && [info exists ::env(CLOCK_SPEF)]} {
    # Sign-off's own extraction, when the caller has one for this database
    if {![file exists $::env(CLOCK_SPEF)]} { error "no SPEF at $::env(CLOCK_SPEF)" }
    read_spef $::env(CLOCK_SPEF)
    set source "sign-off's extraction, [file tail $::env(CLOCK_SPEF)]"
} elseif {$routed} {
    # The extraction reaches the timer only through a SPEF.
    define_process_corner -ext_model_index 0 slow
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set spef $::env(FLOW_BUILD)/reports/clock_report.spef
    file mkdir [file dirname $spef]
    write_spef $spef
    read_spef $spef
    set source "extracted"
} else {
    # The clock tree stage's estimate: a routed trunk's resistance and slow-corner capacitance per um
    set_wire_rc -clock -resistance 0.6e-3 -capacitance 1.34e-4
    estimate_parasitics -placement
    set source "placement estimate"
}
sta::worst_slack_cmd max

# Rising clock arrival at one pin, in ns
proc arrival {pin} {
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ clk_dsp \^ \(clock prop} [$path tag]]} continue
        set time [expr {[$path arrival] * 1e9}]
        if {$latest eq "" || $time > $latest} { set latest $time }
    }
    $paths finish
    return $latest
}

# Sinks
set flops {}
foreach pin [all_registers -clock clk_dsp -edge_triggered -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} { lappend flops [arrival $pin] }
}
set gates {}
foreach cell [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *] {
    set time [arrival [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]]
    if {$time ne ""} { lappend gates $time }
}
if {[llength $flops] == 0} { error "no clk_dsp flip-flop has a propagated arrival" }

# Figures
set sinks [concat $flops $gates]
set flop_mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
set sink_mean [expr {[tcl::mathop::+ {*}$sinks] / [llength $sinks]}]
set latest [tcl::mathfunc::max {*}$sinks]
set skew [expr {$latest - [tcl::mathfunc::min {*}$sinks]}]

set failures 0
proc verdict {pass} {
    if {!$pass} { incr ::failures }
    return [expr {$pass ? "PASS" : "FAIL"}]
}

puts "clk_dsp at the slow corner, $database ($source)"
puts [format "%d flip-flops, %d clock gates, flip-flop mean %.3f ns" [llength $flops] [llength $gates] $flop_mean]
puts [format "%-44s %8s %14s  %s" measure ns limit result]
puts [format "%-44s %8.3f %14s" "insertion delay, mean" $sink_mean ""]
puts [format "%-44s %8.3f %14s  %s" "insertion delay, max" $latest "<= $insertion_limit" \
    [verdict [expr {$latest <= $insertion_limit}]]]
puts [format "%-44s %8.3f %14s  %s" "skew" $skew "<= $skew_limit" [verdict [expr {$skew <= $skew_limit}]]]

# SRAM clock pins
# A pin that clk_dsp doesn't reach fails, and is left out of the spread.
puts "SRAM clock pins, offset ahead of the flip-flop mean"
set sram {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *] {
    foreach port {A_CLK B_CLK} {
        set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $port"]
        if {$pin eq ""} continue
        set time [arrival $pin]
        if {$time eq ""} {
            puts [format "%-44s %8s %14s  %s" [get_full_name $pin] none "$offset_min to $offset_max" [verdict 0]]
            continue
        }
        set offset [expr {$flop_mean - $time}]
        puts [format "%-44s %8.3f %14s  %s" [get_full_name $pin] $offset "$offset_min to $offset_max" \
            [verdict [expr {$offset >= $offset_min && $offset <= $offset_max}]]]
        lappend sram $time
    }
}
if {[llength $sram] != 12} {
    puts "[llength $sram] of 12 SRAM clock pins reached"
    verdict 0
}
if {[llength $sram]} {
    set spread [expr {[tcl::mathfunc::max {*}$sram] - [tcl::mathfunc::min {*}$sram]}]
    puts [format "%-44s %8.3f %14s  %s" "SRAM arrival spread" $spread "<= $spread_limit" \
        [verdict [expr {$spread <= $spread_limit}]]]
}

if {$failures} {
    puts "clock report: $failures FAIL"
    exit 1
}
puts "clock report: all PASS"
