# Antenna round of a repair round: diodes on the nets that break a ratio, then detailed route of their nets
#
# Rerouted long nets can break a ratio again after a repair round's detailed route. The round runs in an OpenROAD
# session of its own, because a second detailed_route in the session that ran the first did not converge: in run r23
# the reroute after 169 diodes stood at 49 violations after eleven passes and over 70 minutes, while the same diodes
# on the same database, routed in a fresh session, came to 0 violations and 0 antenna nets in 20 minutes
# (runs/r24_antenna_session.rst). The make recipe runs at most two such rounds, each in its own session.

set input $::env(FLOW_BUILD)/$::env(ANTENNA_INPUT).odb
set output $::env(FLOW_BUILD)/$::env(ANTENNA_OUTPUT)
read_db $input
set reports $::env(FLOW_BUILD)/reports/$::env(ANTENNA_OUTPUT)
file mkdir $reports

# Routing settings of the route stage
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5

set before [check_antennas -report_file $reports/antenna_before.rpt]
set drc_count 0
if {$before} {
    # With a detailed route as its source the repair takes one iteration (GRT-0121 otherwise).
    repair_antennas -iterations 1 -ratio_margin 10
    check_placement -verbose
    global_connect
    set start [clock seconds]
    detailed_route -output_drc $reports/antenna_route_drc.rpt -drc_report_iter_step 10 -verbose 1
    puts "detailed route: [expr {[clock seconds] - $start}] s"
    global_connect
    set stream [open $reports/antenna_route_drc.rpt]
    set drc_count [regexp -all {violation type} [read $stream]]
    close $stream
}
set after [check_antennas -report_file $reports/antenna_after.rpt]
puts "antenna round: antenna nets $before before, $after after; routing DRC $drc_count"

set stream [open $output.antennas w]
puts $stream $after
close $stream
write_db $output.odb.tmp
file rename -force $output.odb.tmp $output.odb
