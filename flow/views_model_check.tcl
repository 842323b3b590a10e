# Timing model of one corner against the block's own timing at that corner

read_db $::env(VIEWS_DB)
foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_SDC)

set corner $::env(VIEWS_CORNER)
set model_file $::env(VIEWS_MODEL)
set failures {}

# Arcs of the model
# The writer puts one pin group a bit, one timing group an arc and one table a line, so a line reader serves.
set arcs {}
set header {}
set file [open $model_file]
while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {[regexp {^nom_(voltage|temperature)\s*:\s*([-0-9.]+)} $line -> key value]} { dict set header $key $value }
    if {[regexp {^pin\("([^"]+)"\)} $line -> pin]} continue
    if {[regexp {^related_pin\s*:\s*"([^"]+)"} $line -> related]} continue
    if {[regexp {^timing_type\s*:\s*(\w+)} $line -> type]} continue
    if {[regexp {^(rise_constraint|fall_constraint|cell_rise|cell_fall)\(} $line -> table]} {
        set index {}
        continue
    }
    if {[regexp {^index_1\("([^"]+)"\)} $line -> numbers]} { set index [split [string map {" " ""} $numbers] ,] }
    if {[regexp {^values\("([^"]+)"\)} $line -> numbers]} {
        if {$table in {rise_constraint fall_constraint cell_rise cell_fall}} {
            dict set arcs $pin $type $table [list $related $index [split [string map {" " ""} $numbers] ,]]
            set table ""
        }
    }
}
close $file
if {![dict size $arcs]} { error "no timing arcs in $model_file" }

proc table_value {index values load} {
    if {[llength $index] < 2} { return [lindex $values 0] }
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Operating point
# The model must come from the same corner as the cell views loaded here.
set file [open [lindex $::env(VIEWS_LIBS) 0]]
set cells {}
while {[gets $file line] >= 0 && [dict size $cells] < 2} {
    if {[regexp {^\s*nom_(voltage|temperature)\s*:\s*([-0-9.]+)} $line -> key value]} { dict set cells $key $value }
}
close $file
foreach key {voltage temperature} {
    set stated [expr {[dict exists $header $key] ? [dict get $header $key] : "none"}]
    if {$stated eq "none" || abs($stated - [dict get $cells $key]) > 1e-3} {
        lappend failures "[file tail $model_file] is at nominal $key $stated, the $corner cells at [dict get $cells $key]"
    }
}

# Block at the budgets
# Worst slack of each interface as the block is signed off, with the SDC's 5% OCV derates.
proc interface {name} { return [regsub {_.*|\[.*} $name {}] }

set signed_off {}
foreach port [get_ports *] {
    set direction [get_property $port direction]
    foreach side {max min} {
        set option [expr {$direction eq "input" ? "-from" : "-to"}]
        foreach end [find_timing_paths $option $port -path_delay $side] {
            if {![$end is_check] && ![$end is_output_delay]} continue
            dict lappend signed_off "[interface [get_full_name $port]] $side" [expr {[$end slack] * 1e9}]
        }
    }
}

# Model basis
# The model writer drops set_timing_derate, so its arcs are nominal. We compare them with the block timed the same
# way, and the chip applies its own derates to the model.
foreach edge {-early -late} {
    foreach kind {-cell_delay -net_delay} { set_timing_derate $edge $kind 1.0 }
}

# Inputs
# The model states each input check from the clock pin, as data delay less capture latency plus the register's own
# setup or hold time (hold with the signs turned). We rebuild that from the block's worst path of each transition,
# timed at the port budgets, and compare.
set tolerance 0.010
set skipped {}
set compared 0
set worst_error 0.0
set worst_input ""
set slacks {}
foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    foreach side {max min} {
        set type [expr {$side eq "max" ? "setup_rising" : "hold_rising"}]
        foreach transition {rise fall} {
            set ends [find_timing_paths -${transition}_from $port -path_delay $side]
            set end [lindex $ends 0]
            set known [dict exists $arcs $name $type ${transition}_constraint]
            if {$end ne "" && [$end is_path_delay]} {
                lappend skipped $name
                continue
            }
            if {$end eq "" || ![$end is_check]} {
                if {$known} { lappend failures "$name has a $type $transition arc in the model, but no checked path in the block" }
                continue
            }
            if {!$known} {
                lappend failures "$name has no $type $transition arc in the model, but the block checks it"
                continue
            }
            set start [[$end path] start_path]
            set data [expr {([$end data_arrival_time] - [$start arrival]) * 1e9}]
            set latency [expr {[$end target_clk_delay] * 1e9}]
            set margin [expr {[$end margin] * 1e9}]
            set expected [expr {$side eq "max" ? $data - $latency + $margin : $latency - $data + $margin}]
            lassign [dict get $arcs $name $type ${transition}_constraint] related index values
            set stated [lindex $values 0]
            if {$related ne [get_name [$end target_clk]]} {
                lappend failures "$name $type is related to $related in the model, to [get_name [$end target_clk]] in the block"
            }
            set error [expr {$stated - $expected}]
            if {abs($error) >= $worst_error} {
                set worst_error [expr {abs($error)}]
                set worst_input "$name $type $transition"
            }
            if {abs($error) > $tolerance} {
                lappend failures [format "%s %s %s: model %.3f ns, block %.3f ns" $name $type $transition $stated $expected]
            }
            dict lappend slacks "[interface $name] $side" [expr {[$end slack] * 1e9 - $error}]
            incr compared
        }
    }
}

# Outputs
# Clock-to-output counts from the clock pin, so it equals the block's arrival at the port. The writer leaves the
# wire from the output buffer to the pin out of its tables, so we read the table at the SDC's load plus that wire.
# The chip's timing of the model misses that wire, so the largest one is reported.
proc port_loads {port} {
    sta::redirect_string_begin
    report_net -digits 6 [get_full_name $port]
    set text [sta::redirect_string_end]
    if {![regexp {Pin capacitance: ([-0-9.eE]+).*Wire capacitance: ([-0-9.eE]+)} $text -> pin wire]} {
        error "no load on the net of [get_full_name $port]"
    }
    return [list $pin $wire]
}

set widest_wire {0.0 "" 0.0}
set worst_output_error 0.0
set worst_output ""
foreach port [get_ports -filter "direction == output"] {
    set name [get_full_name $port]
    foreach transition {rise fall} {
        set end [lindex [find_timing_paths -${transition}_to $port -path_delay max] 0]
        set known [dict exists $arcs $name rising_edge cell_$transition]
        if {$end eq "" || ![$end is_output_delay]} {
            if {$known} { lappend failures "$name has a clock-to-output $transition arc in the model, but no checked path in the block" }
            continue
        }
        if {!$known} {
            lappend failures "$name has no clock-to-output $transition arc in the model, but the block checks it"
            continue
        }
        lassign [dict get $arcs $name rising_edge cell_$transition] related index values
        lassign [port_loads $port] load wire
        set stated [table_value $index $values [expr {$load + $wire}]]
        set missed [expr {$stated - [table_value $index $values $load]}]
        if {$missed > [lindex $widest_wire 2]} { set widest_wire [list $wire "$name $transition" $missed] }
        set expected [expr {[$end data_arrival_time] * 1e9}]
        set error [expr {$stated - $expected}]
        if {abs($error) >= $worst_output_error} {
            set worst_output_error [expr {abs($error)}]
            set worst_output "$name $transition"
        }
        if {abs($error) > $tolerance} {
            lappend failures [format "%s clock-to-output %s: model %.3f ns, block %.3f ns" $name $transition $stated $expected]
        }
        dict lappend slacks "[interface $name] max" [expr {[$end slack] * 1e9 - $error + $missed}]
        incr compared
    }
}

# Report
set label "[file tail $model_file] at $corner"
puts [format "%s: %d arcs compared, largest difference to the block %.3f ns on inputs (%s, limit %.3f),\
    %.3f ns on outputs (%s, limit %.3f)" $label $compared $worst_error $worst_input $tolerance \
    $worst_output_error $worst_output $tolerance]
puts [format "%s: largest wire left out of the output tables %.1f fF on %s, %.3f ns of clock-to-output" \
    $label [expr {[lindex $widest_wire 0] * 1000}] [lindex $widest_wire 1] [lindex $widest_wire 2]]
if {[llength $skipped]} {
    puts "$label: not compared, bounded by set_max_delay in the block: [lsort -unique $skipped]"
}
# Clock arrivals
# Each arrival is midway between the early and the late one, on the rising edge, with the SRAMs left out. The
# reference register is the one that the SDC's port budgets count from.
proc clock_arrival {pin} {
    return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}

set sdc_file [open $::env(VIEWS_SDC)]
set sdc_text [read $sdc_file]
close $sdc_file
set macros {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] { if {[$master isBlock]} { lappend macros [$master getName] } }
}
foreach clock {clk_dsp clk_cfg} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} continue
        set total [expr {$total + [clock_arrival $pin]}]
        incr count
    }
    if {!$count} { error "no register on $clock" }
    set pattern [format {-clock %s -reference_pin \[get_pins \{([^\}]+)\}\]} $clock]
    if {![regexp -- $pattern $sdc_text -> reference]} {
        error "[file tail $::env(VIEWS_SDC)] names no reference register for $clock"
    }
    set tree {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        if {[dict exists $arcs $clock $type cell_rise]} { lappend tree [lindex [dict get $arcs $clock $type cell_rise] 2 0] }
    }
    puts [format "%s: %s mean register arrival %.3f ns, reference register %.3f ns, clock tree path %s ns in the model" \
        $label $clock [expr {$total / $count}] [clock_arrival [get_pins $reference]] [join $tree " to "]]
}
puts [format "%-10s %-6s %14s %14s" interface check "model (ns)" "5% OCV (ns)"]
foreach key [lsort [dict keys $slacks]] {
    set check [expr {[lindex $key 1] eq "max" ? "setup" : "hold"}]
    set with_derates -
    if {[dict exists $signed_off $key]} { set with_derates [format %.3f [tcl::mathfunc::min {*}[dict get $signed_off $key]]] }
    puts [format "%-10s %-6s %14.3f %14s" [lindex $key 0] $check [tcl::mathfunc::min {*}[dict get $slacks $key]] $with_derates]
}
if {!$compared} { lappend failures "no arc of [file tail $model_file] could be compared" }

if {[llength $failures]} {
    puts "timing model check failed on [file tail $model_file] at the $corner corner:"
    foreach failure [lrange $failures 0 19] { puts "  $failure" }
    if {[llength $failures] > 20} { puts "  and [expr {[llength $failures] - 20}] more" }
    exit 1
}
puts "timing model check passed on [file tail $model_file] at the $corner corner"
