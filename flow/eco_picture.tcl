# Picture of the ECO: the spares that it used, the cells that it rewired and the connections between them

read_db $::env(ECO_DB)
set block [ord::get_db_block]
set stream [open $::env(ECO_CHANGES)]
set spares {}
set rewired {}
while {[gets $stream line] >= 0} {
    if {[regexp {^spares used: \d+ \((.*)\)$} $line -> names]} { set spares [split [string map {", " ,} $names] ,] }
    if {[regexp {^  (\S+)/(\S+): \S+ -> \S+$} $line -> inst pin]} { lappend rewired $inst }
}
close $stream
if {![llength $spares]} { error "no spares listed in $::env(ECO_CHANGES)" }

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set boxes [open $::env(ECO_BOXES) w]
puts $boxes "dbu [$block getDefUnits]"
foreach inst [$block getInsts] {
    if {[string match FILLER* [$inst getName]]} continue
    set box [$inst getBBox]
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
    if {[$inst getName] in $spares} { set kind used } elseif {[$inst getName] in $rewired} { set kind changed } \
        elseif {[string match spare_* [$inst getName]]} { set kind spare }
    puts $boxes "$kind [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# A line from each used spare to every other cell on the nets of its pins, tie nets aside
foreach name $spares {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            puts $boxes "line $name [join [centre $inst]] [join [centre [$other getInst]]]"
        }
    }
}
close $boxes
