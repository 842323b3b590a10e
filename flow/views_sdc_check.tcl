# Hand-off SDC of one mode read as the chip reads it, against the block as signed off

set sdc $::env(VIEWS_SDC)
set record $::env(VIEWS_SLACKS)
set failures {}

# Netlist and slow parasitics
# The session reads the views alone and never the sign-off command's helper, so the SDC must stand by itself.
read_lef $::env(TECH_LEF)
foreach lef $::env(VIEWS_LEFS) { read_lef $lef }
foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_verilog $::env(VIEWS_BUILD)/tlde.v
link_design tlde
read_spef $::env(VIEWS_SPEF)

# Text
set file [open $sdc]
set text [read $file]
close $file
foreach line [regexp -all -inline -line {^\s*source\s.*$} $text] {
    lappend failures "[file tail $sdc] sources another file: [string trim $line]"
}
foreach word {at_mean_arrival mean_clock_arrival clock_tree_built} {
    if {[string first $word $text] >= 0} { lappend failures "[file tail $sdc] still names $word" }
}

# Constraints
if {[catch {read_sdc $sdc} message]} {
    lappend failures "read_sdc [file tail $sdc] failed: $message"
}
if {[namespace exists ::clock_arrival] || [info commands at_mean_arrival] ne ""} {
    lappend failures "reading [file tail $sdc] loaded the sign-off command's helper into the session"
}

# Slacks against the signed-off constraints
# Every port and side must have the slack that the constraints of constraints/ give on the layout, within 1 ps.
set expected {}
set file [open $record]
while {[gets $file line] >= 0} {
    lassign $line port side slack
    dict set expected "$port $side" $slack
}
close $file
if {![dict size $expected]} { lappend failures "no slacks in [file tail $record]" }

set read [file rootname $sdc].read.slacks
set file [open $read w]
source $::env(TLDE_ROOT)/flow/views_ports.tcl
write_port_slacks $file
close $file
set file [open $read]
set compared 0
set largest 0.0
set differing {}
while {[gets $file line] >= 0} {
    lassign $line port side slack
    set key "$port $side"
    if {![dict exists $expected $key]} {
        lappend differing "$key is not in [file tail $record]"
        continue
    }
    set wanted [dict get $expected $key]
    dict unset expected $key
    if {$wanted eq "none" || $slack eq "none"} {
        if {$wanted ne $slack} { lappend differing "$key: $slack, signed off $wanted" }
        continue
    }
    set difference [expr {abs($slack - $wanted)}]
    set largest [expr {max($largest, $difference)}]
    if {$difference > 0.001} { lappend differing "$key: $slack ns, signed off $wanted ns" }
    incr compared
}
close $file
foreach key [dict keys $expected] { lappend differing "$key has no slack in this session" }
if {!$compared} { lappend failures "no port slack of [file tail $sdc] could be compared" }
if {[llength $differing]} {
    lappend failures "[llength $differing] port slacks differ from the signed-off constraints, for example [lrange $differing 0 3]"
}

set pins [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]
puts [format "%s: %d port slacks as signed off, largest difference %.4f ns, %d references to %d registers" \
    [file tail $sdc] $compared $largest [llength $pins] [llength [lsort -unique $pins]]]

if {[llength $failures]} {
    puts "views sdc check failed on [file tail $sdc]:"
    foreach failure $failures { puts "  $failure" }
    exit 1
}
puts "views sdc check passed on [file tail $sdc]"
