# ECO on release 1.1's final database: wrapping drop and overrun counts, ID version 2 and port closing, on spare gates
#
# No cell is added, removed, moved or resized. The patch rewires pins of the frozen logic, takes its new gates from
# the spare clusters nearest the logic that they join, and reroutes only the nets whose pins changed. The database is
# filled, and a diode would need a filler moved, so no antenna repair runs here (sign-off's antenna check judges the
# rerouted nets).

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set output $::env(ECO_BUILD)/6_final
set reports $::env(ECO_BUILD)/reports
file mkdir $reports
set log [open $reports/eco_changes.txt w]
proc note {text} {
    puts $text
    puts $::log $text
}

# Netlist queries
proc net_named {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "no net $name" }
    return $net
}
proc driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    error "net [$net getName] has no driving cell"
}
proc driving_cell {net} { return [[driver $net] getInst] }
proc master_of {inst} { return [[$inst getMaster] getName] }
proc pin {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $name" }
    return $iterm
}
proc pin_net {inst name} { return [[pin $inst $name] getNet] }
proc input_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { lappend pins $iterm }
    }
    return $pins
}
proc loads {net} {
    set pins {}
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend pins $iterm } }
    return $pins
}
proc expect {condition text} {
    if {![uplevel 1 [list expr $condition]]} { error "ECO: $text" }
}
proc flop_driving {name} {
    set cell [driving_cell [net_named $name]]
    expect {[string match sg13g2_sdfrbpq_* [master_of $cell]]} "$name is not driven by a scan flop"
    return $cell
}

# Rewiring, with every changed net kept for rerouting
set touched [dict create]
proc touch {net} { if {$net ne "NULL"} { dict set ::touched [$net getName] $net } }
proc rewire {iterm net} {
    set old [$iterm getNet]
    touch $old
    touch $net
    # A spare's hold net is don't touch, and stays so once the spare has left it
    set held [expr {$old ne "NULL" && [$old isDoNotTouch]}]
    if {$held} { $old setDoNotTouch 0 }
    $iterm disconnect
    if {$held} { $old setDoNotTouch 1 }
    $iterm connect $net
    note [format "  %s/%s: %s -> %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [expr {$old eq "NULL" ? "unconnected" : [$old getName]}] [$net getName]]
}
proc new_net {name} {
    expect {[$::block findNet $name] eq "NULL"} "net $name exists already"
    set net [odb::dbNet_create $::block $name]
    note "  new net $name"
    return $net
}

# Spare gates
# spare_cells.txt lists the clusters with their centres. A spare is free while its output drives nothing and no step
# has taken it yet. Spares are don't touch until taken, so that no repair uses them.
set clusters {}
set stream [open $::env(SPARE_CELLS)]
while {[gets $stream line] >= 0} {
    if {[regexp {^cluster (\S+) (\S+) (\S+)} $line -> cluster x y]} {
        lappend clusters [list $cluster $x $y]
    }
}
close $stream
expect {[llength $clusters] > 0} "no clusters in $::env(SPARE_CELLS)"
set spares_used {}
proc centre {pins} {
    set xs {}
    set ys {}
    foreach iterm $pins {
        set box [[$iterm getInst] getBBox]
        lappend xs [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        lappend ys [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [list [expr {[tcl::mathfunc::max {*}$xs] / 2 + [tcl::mathfunc::min {*}$xs] / 2}] \
        [expr {[tcl::mathfunc::max {*}$ys] / 2 + [tcl::mathfunc::min {*}$ys] / 2}]]
}
proc take_spare {kind pins} {
    lassign [centre $pins] x y
    return [take_spare_at $kind $x $y]
}
proc take_spare_at {kind x y} {
    set ranked [lsort -real -index 0 [lmap cluster $::clusters {
        list [expr {abs([lindex $cluster 1] - $x) + abs([lindex $cluster 2] - $y)}] [lindex $cluster 0]
    }]]
    foreach entry $ranked {
        lassign $entry distance cluster
        for {set index 0} {1} {incr index} {
            set inst [$::block findInst spare_${cluster}_${kind}_$index]
            if {$inst eq "NULL"} break
            set free [expr {[$inst getName] ni $::spares_used}]
            foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set free 0 } }
            if {!$free} continue
            note [format "spare %s (%s), cluster %s, %.0f um from (%.1f, %.1f)" [$inst getName] \
                [master_of $inst] $cluster $distance $x $y]
            lappend ::spares_used [$inst getName]
            $inst setDoNotTouch 0
            return $inst
        }
    }
    error "ECO: no free spare $kind"
}

# Snapshot
# Cells and their places, to show afterwards that the patch changed none of them
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [master_of $inst] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

global_route -start_incremental

# Counts
# In 1.1 each count's next state is clear ? 0 : count + (trigger && count != 0xFFFF). Bits 0 to 14 take the
# increment through one net, not-all-ones, which meets the trigger in each gate that reads it, so moving those pins
# to the trigger makes the increment count + trigger. Bit 15 is set-only (count[15] | trigger & low bits all ones),
# and becomes count[15] ^ (trigger & low bits all ones): its a21oi loses the count[15] term to a spare tie-low and
# gives the select of a spare mux2 that picks count[15] or its inverse from a spare inverter.
foreach count {drop_count overrun_count} {
    note "$count"
    set top_flop [flop_driving "$count\\\[15\\\]"]
    set top_bit [net_named "$count\\\[15\\\]"]
    set next_bit [net_named "$count\\\[14\\\]"]

    # Bit 15: nor2 (clear, set term) into the flop, the set term from a21oi (low bits, trigger, count[15])
    set top_gate [driving_cell [pin_net $top_flop D]]
    expect {[master_of $top_gate] eq "sg13g2_nor2_1"} "$count\[15\] D is driven by [master_of $top_gate], not a nor2"
    set set_term ""
    foreach iterm [input_pins $top_gate] {
        set cell [driving_cell [$iterm getNet]]
        if {[master_of $cell] eq "sg13g2_a21oi_1" && [pin_net $cell B1] eq $top_bit} { set set_term $iterm }
    }
    expect {$set_term ne ""} "no a21oi with B1 on $count\[15\] before the nor2 of bit 15"
    set set_gate [driving_cell [$set_term getNet]]
    set trigger [pin_net $set_gate A2]
    note "  bit 15: [$top_gate getName] ([master_of $top_gate]) after [$set_gate getName] ([master_of $set_gate]), trigger [$trigger getName]"

    # Not-all-ones: the nand3 of count[14], count[15] and the lower bits' all-ones term
    set not_all_ones ""
    foreach iterm [loads $top_bit] {
        set cell [$iterm getInst]
        if {[master_of $cell] eq "sg13g2_nand3_1" && [pin_net $cell B] eq $next_bit && [pin_net $cell C] eq $top_bit} {
            expect {$not_all_ones eq ""} "two nand3 gates of $count\[14\] and $count\[15\]"
            set not_all_ones [[pin $cell Y] getNet]
        }
    }
    expect {$not_all_ones ne ""} "no not-all-ones gate for $count"
    set increment_pins [loads $not_all_ones]
    expect {[llength $increment_pins] > 0} "not-all-ones of $count has no loads"
    foreach iterm $increment_pins {
        set others [lmap other [input_pins [$iterm getInst]] { expr {$other eq $iterm ? [continue] : [$other getNet]} }]
        expect {$trigger in $others} "[[$iterm getInst] getName] reads not-all-ones without the trigger"
        expect {[string match sg13g2_nand* [master_of [$iterm getInst]]]} "[[$iterm getInst] getName] is no nand gate"
    }
    note "  bits 0 to 14: not-all-ones [$not_all_ones getName] ([llength $increment_pins] loads) replaced by the trigger"
    foreach iterm $increment_pins { rewire $iterm $trigger }

    # Bit 15 as an exclusive OR
    set tie [take_spare tielo [list [pin $set_gate B1]]]
    set tie_net [new_net eco_${count}_tie_low]
    rewire [pin $tie L_LO] $tie_net
    rewire [pin $set_gate B1] $tie_net

    set mux [take_spare mux2 [list [pin $top_gate A] [pin $set_gate Y]]]
    set inverter [take_spare inv [list [pin $mux A1]]]
    set inverse [new_net eco_${count}_15_inverse]
    set toggled [new_net eco_${count}_15_next]
    rewire [pin $inverter A] $top_bit
    rewire [pin $inverter Y] $inverse
    rewire [pin $mux A0] $top_bit
    rewire [pin $mux A1] $inverse
    rewire [pin $mux S] [$set_term getNet]
    rewire [pin $mux X] $toggled
    rewire $set_term $toggled
}

# ID version
# Version 1 to 2 moves one bit of ID[15:8] from bit 8 to bit 9. The ID select (address 0) reaches read_data[8]
# through one nor2 input of its AND-OR, which a spare tie-low takes off. Bit 9 gets the select ORed in ahead of its
# load gate by a spare a21o (select & select | read value).
note "ID"
set id_bits {3 8 18 19}
proc read_flop {bit} { return [flop_driving "read_data\\\[$bit\\\]"] }
proc fan_in {net depth} {
    set found [list $net]
    if {$depth == 0} { return $found }
    if {[catch {driving_cell $net} cell] || [string match sg13g2_sdf* [master_of $cell]]} { return $found }
    foreach iterm [input_pins $cell] { lappend found {*}[fan_in [$iterm getNet] [expr {$depth - 1}]] }
    return [lsort -unique $found]
}
set select_candidates [fan_in [pin_net [read_flop 3] D] 12]
foreach bit [lrange $id_bits 1 end] {
    set cone [fan_in [pin_net [read_flop $bit] D] 12]
    set select_candidates [lmap net $select_candidates { expr {$net in $cone ? $net : [continue]} }]
}
set zero_cone [fan_in [pin_net [read_flop 9] D] 12]
set select_candidates [lmap net $select_candidates { expr {$net in $zero_cone ? [continue] : $net} }]
expect {[llength $select_candidates] == 1} "ID select not found: [lmap net $select_candidates { $net getName }]"
set select [lindex $select_candidates 0]
note "  ID select [$select getName] from [[driving_cell $select] getName] ([master_of [driving_cell $select]])"

# The select and its buffered copies
set select_nets [list $select]
foreach iterm [loads $select] {
    if {[string match sg13g2_buf_* [master_of [$iterm getInst]]]} { lappend select_nets [pin_net [$iterm getInst] X] }
}
set bit8_cone [fan_in [pin_net [read_flop 8] D] 12]
set bit8_term ""
foreach net $select_nets {
    foreach iterm [loads $net] {
        if {[catch {set out [[pin [$iterm getInst] Y] getNet]}]} continue
        if {$out in $bit8_cone} {
            expect {$bit8_term eq ""} "the ID select enters read_data\[8\] twice"
            set bit8_term $iterm
        }
    }
}
expect {$bit8_term ne "" && [master_of [$bit8_term getInst]] eq "sg13g2_nor2_1"} "the ID select does not enter read_data\[8\] through a nor2"
note "  bit 8: [[$bit8_term getInst] getName]/[[$bit8_term getMTerm] getName] takes the select"
set select_copy [$bit8_term getNet]
set tie [take_spare tielo [list $bit8_term]]
set tie_net [new_net eco_id_8_tie_low]
rewire [pin $tie L_LO] $tie_net
rewire $bit8_term $tie_net

# Bit 9: D = nand2 (load gate, hold gate). The load gate is the nand2 of the read value and the load enable that bit 8
# shares, and the hold gate reads the flop's own output.
proc load_gate {bit} {
    set flop [read_flop $bit]
    set gate [driving_cell [pin_net $flop D]]
    expect {[master_of $gate] in {sg13g2_nand2_1 sg13g2_nand2_2}} "read_data\[$bit\] D is not a nand2"
    foreach iterm [input_pins $gate] {
        set cell [driving_cell [$iterm getNet]]
        set reads_output 0
        foreach input [input_pins $cell] { if {[$input getNet] eq [pin_net $flop Q]} { set reads_output 1 } }
        if {!$reads_output} { return $cell }
    }
    error "ECO: no load gate for read_data\[$bit\]"
}
set gate_8 [load_gate 8]
set gate_9 [load_gate 9]
set enable [lmap iterm [input_pins $gate_9] { expr {[$iterm getNet] in [lmap other [input_pins $gate_8] { $other getNet }] ? [$iterm getNet] : [continue]} }]
expect {[llength $enable] == 1} "bits 8 and 9 share no single load enable"
set value_pin [lmap iterm [input_pins $gate_9] { expr {[$iterm getNet] eq [lindex $enable 0] ? [continue] : $iterm} }]
expect {[llength $value_pin] == 1} "no read value pin on [$gate_9 getName]"
set value_pin [lindex $value_pin 0]
set value [$value_pin getNet]
note "  bit 9: [$gate_9 getName]/[[$value_pin getMTerm] getName] reads value [$value getName], enable [[lindex $enable 0] getName]"
set or_gate [take_spare a21o [list $value_pin]]
set with_id [new_net eco_id_9_value]
rewire [pin $or_gate A1] $select_copy
rewire [pin $or_gate A2] $select_copy
rewire [pin $or_gate B1] $value
rewire [pin $or_gate X] $with_id
rewire $value_pin $with_id

# Port closing
# No handshake register may load at the edge at which its port reset asserts, so each load is ANDed with the reset
# synchronizer's middle stage, which is low in the cycle before. An AND is a spare nand2 and a spare inverter, the
# inverter driving what the gated net drove.
proc and_gate {name a b pins} {
    set nand [take_spare nand2 $pins]
    set inverter [take_spare inv [list [pin $nand Y]]]
    set inverse [new_net eco_${name}_n]
    set gated [new_net eco_$name]
    rewire [pin $nand A] $a
    rewire [pin $nand B] $b
    rewire [pin $nand Y] $inverse
    rewire [pin $inverter A] $inverse
    rewire [pin $inverter Y] $gated
    return $gated
}
proc is_buffer {inst} { return [string match sg13g2_buf_* [master_of $inst]] }
proc source_flop {net} {
    set cell [driving_cell $net]
    while {[is_buffer $cell]} { set cell [driving_cell [pin_net $cell A]] }
    expect {[string match sg13g2_*df* [master_of $cell]]} "[$net getName] does not come from a flop"
    return $cell
}
# Logic loads through buffers. A scan flop's data-in stays where it is, so that the chains keep the flop's own output.
proc leaf_loads {net} {
    set pins {}
    foreach iterm [loads $net] {
        if {[[$iterm getMTerm] getName] eq "SCD"} continue
        if {[is_buffer [$iterm getInst]]} {
            lappend pins {*}[leaf_loads [pin_net [$iterm getInst] X]]
        } else {
            lappend pins $iterm
        }
    }
    return $pins
}

# Register port: complete = request level & synchronized acknowledge & middle stage. The acknowledge reaches the
# complete terms (the 32 cfg_rdata loads, cfg_ack's and the request level's hold term) and one capture nor2, which
# keeps the ungated acknowledge.
note "register port"
set cfg_next [net_named "cfg_reset_sync/stages\\\[1\\\]"]
set acknowledge [net_named port/acknowledge_sync]
source_flop $acknowledge
set capture_pins [lmap iterm [leaf_loads $acknowledge] { expr {[string match sg13g2_nor2_* [master_of [$iterm getInst]]] ? $iterm : [continue]} }]
expect {[llength $capture_pins] == 1} "the acknowledge does not reach exactly one capture nor2"
set complete_pins [lmap iterm [leaf_loads $acknowledge] { expr {$iterm in $capture_pins ? [continue] : $iterm} }]
expect {[llength $complete_pins] == 34} "the acknowledge reaches [llength $complete_pins] complete terms, not 34"
note "  acknowledge [$acknowledge getName]: [llength $complete_pins] complete terms, capture [[[lindex $capture_pins 0] getInst] getName]"
set capture [lindex $capture_pins 0]
set root_pins [lmap iterm [loads $acknowledge] {
    expr {$iterm eq $capture || [[$iterm getMTerm] getName] eq "SCD" ? [continue] : $iterm}
}]
set gated [and_gate acknowledge $acknowledge $cfg_next $root_pins]
foreach iterm $root_pins { rewire $iterm $gated }
if {[$capture getNet] ne $acknowledge} { rewire $capture $acknowledge }

# dm_ready and res_valid: next state & middle stage
# The clk_dsp synchronizer sits at the south edge, about 1.5 mm from both flops, which its own flop cannot drive
# within the 0.8 ns slew limit. A spare buffer beside it starts a chain of spare inverters to each gate, one about
# every 400 um on the straight line and the last beside the gate, in an even number. Inverters rather than buffers
# end the long wires, because their inputs have twice the gate area, which the antenna rule needs on Metal2.
proc location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc repeat_to {net target name} {
    lassign [location [driver $net]] x0 y0
    lassign [location $target] x1 y1
    set segments [expr {max(2, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / 400.0)))}]
    if {$segments % 2} { incr segments }
    for {set step 1} {$step <= $segments} {incr step} {
        if {$step < $segments} {
            set inverter [take_spare_at inv [expr {$x0 + ($x1 - $x0) * $step / $segments}] \
                [expr {$y0 + ($y1 - $y0) * $step / $segments}]]
        } else {
            set inverter [take_spare inv [list $target]]
        }
        set next [new_net eco_${name}_$step]
        rewire [pin $inverter A] $net
        rewire [pin $inverter Y] $next
        set net $next
    }
    rewire $target $net
}

set dsp_next [net_named "dsp_reset_sync/stages\\\[1\\\]"]
set root_buffer [take_spare buf [list [driver $dsp_next]]]
set dsp_next_buffered [new_net eco_dsp_reset_next]
rewire [pin $root_buffer A] $dsp_next
rewire [pin $root_buffer X] $dsp_next_buffered
foreach port {dm_ready res_valid} {
    note "$port"
    set flop [source_flop [net_named $port]]
    set next_state [pin_net $flop D]
    note "  [$flop getName] ([master_of $flop]), next state [$next_state getName]"
    set nand [take_spare nand2 [list [pin $flop D]]]
    set inverter [take_spare inv [list [pin $nand Y]]]
    set inverse [new_net eco_${port}_next_n]
    set gated [new_net eco_${port}_next]
    rewire [pin $nand A] $next_state
    repeat_to $dsp_next_buffered [pin $nand B] ${port}_reset_next
    rewire [pin $nand Y] $inverse
    rewire [pin $inverter A] $inverse
    rewire [pin $inverter Y] $gated
    rewire [pin $flop D] $gated
}

# Cells unchanged
set moved {}
foreach inst [$block getInsts] {
    set now [list [master_of $inst] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {![dict exists $cells_before [$inst getName]] || [dict get $cells_before [$inst getName]] ne $now} { lappend moved [$inst getName] }
}
expect {[llength $moved] == 0 && [dict size $cells_before] == [llength [$block getInsts]]} "cells changed: [lrange $moved 0 9]"

# Reroute
# Every net whose pins changed loses its wire, and global route then gives guides to those nets alone.
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
note "spares used: [llength $spares_used] ([join $spares_used {, }])"
note "nets rerouted: [dict size $touched] ([join [lsort [dict keys $touched]] {, }])"

# A dry run stops here with the patched netlist, for a quick look at equivalence before routing
if {[info exists ::env(ECO_DRY_RUN)]} {
    close $log
    write_verilog $output.dry.v
    write_db $output.dry.odb
    exit
}

set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.05
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
global_connect

set start [clock seconds]
detailed_route -output_drc $reports/eco_route_drc.rpt -drc_report_iter_step 10 -verbose 1
note "detailed route: [expr {[clock seconds] - $start}] s"
global_connect
set stream [open $reports/eco_route_drc.rpt]
set drc_count [regexp -all {violation type} [read $stream]]
close $stream
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
note "routing DRC $drc_count, antenna nets $antennas"
close $log

write_db $output.odb.tmp
write_def $output.def
write_verilog $output.v
file rename -force $output.odb.tmp $output.odb
