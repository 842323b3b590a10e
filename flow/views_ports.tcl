# Worst slack at every port, for the hand-off SDC and its check

# One line a signal port and side: the worst path's slack in ns, or "none" where no path reaches a check.
proc write_port_slacks {file} {
    foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
        set term [[ord::get_db_block] findBTerm $port]
        if {$term ne "NULL" && [$term getSigType] in {POWER GROUND}} continue
        set option [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
        foreach side {max min} {
            set slack none
            set end [lindex [find_timing_paths $option [get_ports $port] -path_delay $side] 0]
            if {$end ne "" && ([$end is_check] || [$end is_output_delay] || [$end is_path_delay])} {
                set slack [format %.4f [expr {[$end slack] * 1e9}]]
            }
            puts $file "$port $side $slack"
        }
    }
}
