# Die, core, macro, cell and pin boxes of the loaded block, for flow/picture.py

proc dump_boxes {boxes} {
    set stream [open $boxes w]
    set block [ord::get_db_block]
    puts $stream "dbu [$block getDefUnits]"
    foreach {kind box} [list die [$block getDieArea] core [$block getCoreArea]] {
        puts $stream "$kind tlde [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    foreach inst [$block getInsts] {
        set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
        set box [$inst getBBox]
        puts $stream "$kind [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    foreach bterm [$block getBTerms] {
        set box [$bterm getBBox]
        puts $stream "pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    close $stream
}
