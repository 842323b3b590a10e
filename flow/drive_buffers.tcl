# Drive buffers on routed nets near a slew or capacitance limit
#
# repair_design buffers by estimated wire length, so a net that the router took round a macro or a crowded area keeps
# its miss (an o21ai_1 with 4 ns of slew into the profile banks in an early run). Such a net is also near its limit
# before any repair: in run r19 a store read-data register that read just under 300 fF before the ECO read 317 fF once
# its neighbours had been rerouted. Each driver of a net with a pin above (100 - margin)% of its slew or capacitance
# limit therefore gets a buf_8 at its own place to drive the routed wire. The limits are STA's, the design limits of
# the SDC where they are tighter than Liberty's. Clock nets are left alone, because the tree is built.

# Pins whose slew or capacitance lies above (100 - margin)% of its limit, from the worst pins that STA reports, with
# each line parsed; a report with no section for a check, or a line that can't be read, stops the run.
proc near_limit_pins {report_file margin} {
    report_check_types -max_slew -max_capacitance -max_count 2000 -digits 4 > $report_file
    return [parse_near_limit $report_file $margin]
}

proc parse_near_limit {report_file margin} {
    set pins {}
    set sections 0
    set stream [open $report_file]
    set in_table 0
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^max (slew|capacitance)$} $line]} { incr sections; set in_table 0; continue }
        if {[regexp {^Pin\s+Limit} $line]} { set in_table 1; continue }
        if {!$in_table || [regexp {^-+$} $line] || [string trim $line] eq ""} continue
        if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> name limit value slack]} {
            close $stream
            error "drive buffers: can't read the line '$line' of $report_file"
        }
        if {$limit > 0 && $value > $limit * (100.0 - $margin) / 100.0} { lappend pins $name }
    }
    close $stream
    if {$sections != 2} { error "drive buffers: $report_file has $sections of the 2 sections (max slew, max capacitance)" }
    return [lsort -unique $pins]
}

# Inserts the buffers and returns how many; prefix names them.
proc insert_drive_buffers {report_file margin prefix} {
    set drivers [dict create]
    foreach name [near_limit_pins $report_file $margin] {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {$pin eq ""} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set inst [sta::sta_to_db_inst [$driver instance]]
            if {![[$inst getMaster] isBlock] && ![$inst isDoNotTouch]} { dict set drivers [get_full_name $net] [list $net $inst] }
        }
    }
    set index 0
    foreach {name entry} $drivers {
        lassign $entry net inst
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell sg13g2_buf_8 -net $net -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
        incr index
    }
    return $index
}
