# Picture of the final database, cells colored by unit

read_db $::env(FLOW_BUILD)/6_final.odb
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
source flow/boxes.tcl
dump_boxes $reports/final_boxes.txt
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python flow/picture.py $reports/final_boxes.txt $reports/final_units.png >@ stdout 2>@ stderr
