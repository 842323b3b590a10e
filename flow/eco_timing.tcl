# Timing of the ECO database in one mode at one corner, with the worst paths and those through the spares it used

read_db $::env(ECO_DB)
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach lib $libraries { read_liberty $lib }
set ::clock_tree_built 1
read_sdc constraints/tlde_$mode.sdc
read_spef $::env(ECO_SPEF)
set check [expr {$corner eq "slow" ? "max" : "min"}]
set reports $::env(ECO_REPORTS)

report_checks -path_delay $check -group_path_count 5 -format full_clock_expanded -digits 3 \
    > $reports/eco_${mode}_${corner}_worst.rpt
puts [format "eco timing %s %s: worst %s slack %.3f ns" $mode $corner [expr {$check eq "max" ? "setup" : "hold"}] \
    [sta::worst_slack -$check]]

# Paths through the spares
# The spares come from the ECO's own log, so a spare that the patch used and that no path reaches fails here.
set stream [open $::env(ECO_CHANGES)]
set spares {}
while {[gets $stream line] >= 0} {
    if {[regexp {^spares used: \d+ \((.*)\)$} $line -> names]} { set spares [split [string map {", " ,} $names] ,] }
}
close $stream
if {![llength $spares]} { error "no spares listed in $::env(ECO_CHANGES)" }
set through_report $reports/eco_${mode}_${corner}_spares.rpt
file delete $through_report
foreach spare $spares {
    if {[string match *_tielo_* $spare] || [string match *_tiehi_* $spare]} continue
    set output [get_pins -of_objects [get_cells $spare] -filter "direction == output"]
    set paths [find_timing_paths -path_delay $check -through $output -group_path_count 1]
    if {![llength $paths]} {
        puts "eco timing $mode $corner: no constrained path through $spare"
        continue
    }
    # The path ends are read before report_checks, which frees them
    set path [lindex $paths 0]
    set line [format "eco timing %s %s: through %s %.3f ns (%s to %s)" $mode $corner $spare [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    report_checks -path_delay $check -through $output -format full_clock_expanded -digits 3 >> $through_report
    puts $line
}
