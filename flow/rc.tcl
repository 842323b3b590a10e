# Wire parasitics by corner

# Sign-off's extraction scales wire capacitance by 1.12 at the slow corner and 0.88 at the fast one (the C_UNIT of
# its SPEF files), and leaves resistance nominal. The estimates take the same factors. Unscaled, the routed slow
# corner read 0.6 ns better in the flow than at sign-off.
set ::rc_factors {slow 1.12 fast 0.88}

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
