# Parasitics of the routed layout for hand-off

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]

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
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(VIEWS_BUILD)/tlde.spef.tmp
file rename -force $::env(VIEWS_BUILD)/tlde.spef.tmp $::env(VIEWS_BUILD)/tlde.spef
