# Hand-off views of the layout: abstract LEF, netlists and pin list

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set out $::env(VIEWS_BUILD)

# Abstract
# Every layer that carries metal becomes one obstruction over the whole block, so the chip routes over it on
# TopMetal2 only and joins the supply stripes on TopMetal1 from there.
write_abstract_lef -bloat_occupied_layers $out/tlde.lef.tmp

# Netlists
# Cells with supply pins alone (fill, decap, taps) stay out of both netlists. Antenna diodes stay in, because they
# load their nets and the SPEF names their pins.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
    set signals [lsearch -all -inline -not -regexp [lmap term [$master getMTerms] { $term getSigType }] {POWER|GROUND}]
    if {![llength $signals]} { lappend physical [$master getName] }
}
puts "left out of the netlists: $physical"
write_verilog -remove_cells $physical $out/tlde.v.tmp
write_verilog -include_pwr_gnd -remove_cells $physical $out/tlde_power.v.tmp

# Pin list
# Signal pins are numbered along each edge from its south or west end. The supply pins are TopMetal1 stripes over
# the core and are listed one stripe a line.
set die [$block getDieArea]
set pins {}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
            set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
            set distances [list \
                west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
                south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
            set edge core
            if {[$term getSigType] ni {POWER GROUND}} {
                set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
            }
            set along [expr {$edge in {west east} ? $y : $x}]
            lappend pins [list $edge $along [$term getName] [string tolower [$term getIoType]] \
                [[$box getTechLayer] getName] $x $y [expr {[$box getDX] / 1000.0}] [expr {[$box getDY] / 1000.0}]]
        }
    }
}
if {![llength $pins]} { error "no block pins in $::env(VIEWS_DB)" }

set file [open $out/pins.txt.tmp w]
puts $file [format "%-6s %5s  %-16s %-7s %-10s %10s %10s %9s %9s" edge order pin dir layer x_um y_um width_um height_um]
foreach edge {west north east south core} {
    set order 0
    foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
        lassign $pin edge along name direction layer x y width height
        puts $file [format "%-6s %5d  %-16s %-7s %-10s %10.3f %10.3f %9.3f %9.3f" $edge [incr order] $name $direction \
            $layer $x $y $width $height]
    }
}
close $file

foreach view {tlde.lef tlde.v tlde_power.v pins.txt} {
    file rename -force $out/$view.tmp $out/$view
}
