# Placement reports at the slow corner, constraint checks and a layout picture

read_db $::env(FLOW_BUILD)/3_place.odb
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_sdc constraints/tlde_func.sdc
source flow/rc.tcl
estimate_parasitics -placement
set reports $::env(FLOW_BUILD)/reports

# Setup at the slow corner
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 > $reports/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $reports/hold_fast.rpt
set wns [sta::worst_slack -max -corner slow]
set tns [sta::total_negative_slack -max -corner slow]
set hold [sta::worst_slack -min -corner fast]
puts [format "slow corner setup: WNS %.3f ns, TNS %.3f ns; fast corner hold: WNS %.3f ns" $wns $tns $hold]

# Electrical limits
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Constraint checks
check_setup -verbose > $reports/check_setup.rpt
check_placement -verbose -report_file_name $reports/check_placement.rpt

# Layout picture
# save_image needs a display, so we dump die, core, macro, cell and pin boxes and let klayout draw them.
set boxes $reports/place_boxes.txt
source flow/boxes.tcl
dump_boxes $boxes
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python flow/picture.py $boxes $reports/place.png >@ stdout 2>@ stderr
