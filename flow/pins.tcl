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

# Clock and reset of clk_dsp at the south-west corner, where the chip's clock generator is
set_io_pin_constraint -pin_names [concat [ports_like clk_dsp] [ports_like rst_dsp_n]] -region left:12-24

# Demodulator on the west edge, below the pilot store stack
set_io_pin_constraint -pin_names [ports_like dm_*] -region left:30-670

# Result stream on the north edge, over the middle column
set_io_pin_constraint -pin_names [ports_like res_*] -region top:830-1840

# Register port, its clock and reset, and the test pins on the south edge, under the middle column
set_io_pin_constraint -pin_names [concat [ports_like clk_cfg] [ports_like rst_cfg_n] [ports_like cfg_*]] -region bottom:830-1560
set_io_pin_constraint -pin_names [ports_like scan_*] -region bottom:1580-1840

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2
