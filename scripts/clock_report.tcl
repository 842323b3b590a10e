# clk_dsp insertion delay, skew and SRAM clock offsets at the slow corner, on a database with a built tree

set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$::env(FLOW_BUILD)/6_final.odb"}]
if {![file exists $database]} { error "no database at $database" }
read_db $database
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set routed 1; break }
}

# Corners
# flow/rc.tcl sets its estimates at both corners, so a database before routing loads the fast one too. Every figure
# below is the slow corner's.
if {$routed} { define_corners slow } else { define_corners slow fast }
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
if {!$routed} {
    foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
}
set ::clock_tree_built 1
read_sdc constraints/tlde_func.sdc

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
set port_net [[$block findBTerm clk_dsp] getNet]
set direct 0
foreach pin [all_registers -clock_pins] {
    if {[[sta::sta_to_db_pin $pin] getNet] eq $port_net} { incr direct }
}
if {$direct} { error "$database has no clock tree: the clk_dsp port drives $direct clock pins directly" }

# Parasitics
# Each way gives sign-off's slow corner on the updated kit, in which Metal1 to Metal5 have 1.10 times the installed
# kit's capacitance. Sign-off spreads all capacitance by 1.12 at the slow corner and keeps resistance nominal.
if {$routed && [info exists ::env(CLOCK_SPEF)]} {
    # Sign-off's own extraction, when the caller has one for this database
    if {![file exists $::env(CLOCK_SPEF)]} { error "no SPEF at $::env(CLOCK_SPEF)" }
    read_spef $::env(CLOCK_SPEF)
    set source "sign-off's extraction, [file tail $::env(CLOCK_SPEF)]"
} elseif {$routed} {
    set kit [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "build/kit"}]
    set rules $kit/IHP_rcx_patterns.rules
    if {![file exists $rules]} { error "no updated extraction rules at $rules" }
    if {![info exists ::env(CLOCK_LOG)]} { error "CLOCK_LOG is not set, and the extracted SPEF is written beside it" }

    # The extraction reaches the timer only through a SPEF.
    define_process_corner -ext_model_index 0 slow
    extract_parasitics -ext_model_file $rules
    adjust_rc -res_factor 1 -cc_factor 1.12 -gndc_factor 1.12
    set spef [file rootname $::env(CLOCK_LOG)].spef
    write_spef $spef
    read_spef $spef
    set source "extracted with $rules, capacitance x 1.12"
} else {
    # The flow's own estimates, scaled by flow/rc.tcl
    # The clock wire values are read from flow/cts.tcl, so that the report always takes the tree stage's estimate.
    source flow/rc.tcl
    set cts_file [open flow/cts.tcl]
    set found [regexp -line {^\s*corner_rc set_wire_rc \{(-clock [^\}]*)\}} [read $cts_file] -> clock_rc]
    close $cts_file
    if {!$found} { error "flow/cts.tcl sets no clock wire estimate" }
    corner_rc set_wire_rc $clock_rc
    estimate_parasitics -placement
    set source "placement estimate, clock wires $clock_rc"
}
sta::worst_slack_cmd max

# Rising clock arrival at one pin, in ns
proc arrival {pin} {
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
