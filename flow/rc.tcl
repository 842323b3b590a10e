# Wire parasitics by corner

# Sign-off extracts with the kit update's rules, whose Metal1 to Metal5 capacitance is 1.10 times the installed kit's,
# and its SPEF files then scale capacitance by 1.12 at the slow corner and 0.88 at the fast one (C_UNIT), with
# resistance nominal. The estimates take the product of both on the platform's layer values, which are nominal and
# cover Metal1 to Metal5 only. Unscaled, the routed slow corner of run r10 read 0.6 ns better in the flow than at
# sign-off.
set kit_factor 1.10
set ::rc_factors [list slow [expr {1.12 * $kit_factor}] fast [expr {0.88 * $kit_factor}]]

proc corner_rc {command arguments} {
    foreach {corner factor} $::rc_factors {
        set scaled {}
        set scale 0
        foreach word $arguments {
            if {$scale} {
                lappend scaled [expr {$word * $factor}]
                set scale 0
            } else {
                lappend scaled $word
                set scale [expr {$word eq "-capacitance"}]
            }
        }
        $command {*}$scaled -corner $corner
    }
}

set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines 0
foreach line [split [read $rc_file] "\n"] {
    if {[regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*\S)\s*$} $line -> command arguments]} {
        corner_rc $command $arguments
        incr rc_lines
    }
}
close $rc_file
if {$rc_lines < 10} { error "read only $rc_lines RC settings from the platform" }
