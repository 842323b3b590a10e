# Parasitics of the routed layout for hand-off, one SPEF a corner

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set out $::env(VIEWS_BUILD)

# Routed database only
# On a database without detailed routing the extractor finds nothing and write_spef only prints a note, and on a
# partly routed one it leaves nets out. We refuse any database in which a signal net with two pins or more has no wire.
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
if {[llength $unrouted]} {
    error "$::env(VIEWS_DB) is not routed: [llength $unrouted] signal nets have no wire, for example [lrange $unrouted 0 4]"
}

# Extraction
# The rules are nominal (the kit's, or the kit update's copy with the added wire capacitance), so we extract once.
puts "extraction rules: $::env(VIEWS_RCX)"
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(VIEWS_RCX)
write_spef $out/tlde_nominal.spef.tmp

# Corner copies
# Each corner scales capacitance through C_UNIT by the spread of the kit's other extraction sets, as sign-off does,
# and keeps resistance nominal. The divider becomes '|' because the layout is flat and many net names hold a slash,
# which a reader would otherwise take for a module boundary.
set scales {slow 1.12 typ 1 fast 0.88}
foreach {corner scale} $scales {
    set source [open $out/tlde_nominal.spef.tmp]
    set target [open $out/tlde_$corner.spef.tmp w]
    set found 0
    while {[gets $source line] >= 0} {
        if {$line eq "*DIVIDER /"} { set line "*DIVIDER |" }
        if {$line eq "*C_UNIT 1 PF"} {
            puts $target "*C_UNIT $scale PF"
            set found 1
            break
        }
        puts $target $line
    }
    if {!$found} { error "no '*C_UNIT 1 PF' line in the extracted SPEF" }
    fcopy $source $target
    close $source
    close $target
    puts "tlde_$corner.spef: capacitance x $scale"
}

file delete $out/tlde_nominal.spef.tmp
foreach corner [dict keys $scales] {
    file rename -force $out/tlde_$corner.spef.tmp $out/tlde_$corner.spef
}
