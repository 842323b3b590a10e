# Hand-off SDC of one mode, with the port budgets' reference registers written out

# Layout at the slow corner
read_db $::env(VIEWS_DB)
foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_spef $::env(VIEWS_SPEF)

# Constraints as signed off
# The port budgets of constraints/ name their reference register through the sign-off command's at_mean_arrival,
# which the chip's tools do not have. We let it choose on this layout and write its choice into the copy.
set source_sdc $::env(VIEWS_SOURCE_SDC)
set ::clock_tree_built 1
read_sdc $source_sdc

set file [open $source_sdc]
set text [read $file]
close $file

# Reference registers
set references {}
set notes {}
foreach {line variable clock} [regexp -all -inline -line {^set (\w+) \[at_mean_arrival (\w+)\]$} $text] {
    lassign [set ::$variable] clock_option clock_name pin_option pin
    if {$clock_option ne "-clock" || $clock_name ne $clock || $pin_option ne "-reference_pin"} {
        error "at_mean_arrival $clock gave '[set ::$variable]', not a clock and a reference pin"
    }
    set name [get_full_name $pin]
    set escaped [string map {[ \\[ ] \\]} $name]
    dict set references $variable "-clock $clock -reference_pin \[get_pins {$escaped}\]"
    set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    set mean [mean_clock_arrival $clock]
    lappend notes [format "# %s: %s, %.3f ns, mean of the registers %.3f ns" $clock $name $arrival $mean]
    puts [format "reference %s %s, %.3f ns against a mean of %.3f ns at the slow corner" $clock $name $arrival $mean]
}
if {![dict size $references]} { error "$source_sdc calls no at_mean_arrival" }

# Literal copy
set lines {}
set header [lindex [split $text \n] 0]
lappend lines $header
lappend lines "# Written by flow/views_sdc.tcl from [file tail $source_sdc] on [file tail $::env(VIEWS_DB)]\
    (sha256 [string range [lindex [exec sha256sum $::env(VIEWS_DB)] 0] 0 15]), not to be edited"
foreach line [lrange [split $text \n] 1 end] {
    if {[regexp {^\s*source\s} $line]} {
        lappend lines "# Each reference is the register nearest that mean at the slow corner on this layout."
        lappend lines {*}$notes
        continue
    }
    if {[regexp {^set (\w+) \[at_mean_arrival \w+\]$} $line]} continue
    dict for {variable words} $references { set line [string map [list "{*}\$$variable" $words] $line] }
    lappend lines $line
}
set literal [join $lines \n]

# The block is routed, so its clocks are always propagated, with no flag from our flow.
set conditional "if {\[info exists ::clock_tree_built\] && \$::clock_tree_built} {\n    set_propagated_clock \[all_clocks\]\n}"
if {[string first $conditional $literal] < 0} { error "$source_sdc has no propagated-clock block to write out" }
set literal [string map [list $conditional "set_propagated_clock \[all_clocks\]"] $literal]

foreach word {at_mean_arrival mean_clock_arrival clock_tree_built {{*}$}} {
    if {[string first $word $literal] >= 0} { error "the copy of $source_sdc still holds '$word'" }
}

set target $::env(VIEWS_TARGET)
set file [open $target.tmp w]
puts -nonewline $file $literal
close $file

# Slacks to hold the copy to
source $::env(TLDE_ROOT)/flow/views_ports.tcl
set file [open [file rootname $target].slacks.tmp w]
write_port_slacks $file
close $file

file rename -force [file rootname $target].slacks.tmp [file rootname $target].slacks
file rename -force $target.tmp $target
puts "[file tail $target] written from [file tail $source_sdc]"
