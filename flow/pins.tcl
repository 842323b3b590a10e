# Pin placement by interface, in die coordinates (the core starts 10 um in)

# Select the ports whose names match one pattern
proc ports_like {pattern} {
    set names {}
    foreach term [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$term getName]] && [$term getSigType] eq "SIGNAL"} { lappend names [$term getName] }
    }
    if {![llength $names]} { error "no port matches $pattern" }
    return $names
}

# Stack edges
# The pin ranges follow the placed macros, rounded inwards to 10 um: the demodulator pins stop at least 25 um below
# the pilot store stack, and the north and south ranges keep at least 35 um inside the middle column.
set store_south 1e9
set store_east 0
set bank_west 1e9
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
        set store_south [expr {min($store_south, [ord::dbu_to_microns [$box yMin]])}]
        set store_east [expr {max($store_east, [ord::dbu_to_microns [$box xMax]])}]
    } elseif {$master eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
        set bank_west [expr {min($bank_west, [ord::dbu_to_microns [$box xMin]])}]
    }
}
set middle_west [expr {10 * int(ceil(($store_east + 35) / 10))}]
set middle_east [expr {10 * int(floor(($bank_west - 35) / 10))}]
set demodulator_top [expr {10 * int(floor(($store_south - 25) / 10))}]

# Clock and reset of clk_dsp at the south-west corner, where the chip's clock generator is
set_io_pin_constraint -pin_names [concat [ports_like clk_dsp] [ports_like rst_dsp_n]] -region left:12-24

# Demodulator on the west edge, below the pilot store stack
set_io_pin_constraint -pin_names [ports_like dm_*] -region left:30-$demodulator_top

# Result stream on the north edge, over the middle column
set_io_pin_constraint -pin_names [ports_like res_*] -region top:$middle_west-$middle_east

# Register port, its clock and reset, and the test pins on the south edge, under the middle column
# The test pins take the east 260 um, and the register port the rest up to 20 um short of them.
set_io_pin_constraint -pin_names [concat [ports_like clk_cfg] [ports_like rst_cfg_n] [ports_like cfg_*]] \
    -region bottom:$middle_west-[expr {$middle_east - 280}]
set_io_pin_constraint -pin_names [ports_like scan_*] -region bottom:[expr {$middle_east - 260}]-$middle_east

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2
