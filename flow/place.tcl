# Placement stage: timing-driven global placement, port buffers, electrical repair, detailed placement

# Design and libraries
read_db $::env(FLOW_BUILD)/2_floorplan.odb
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }

# Every name in the SDC must match. OpenSTA only warns about one that doesn't, so count its warnings.
rename ::sta::sta_warn ::sta::sta_warn_counted
proc ::sta::sta_warn {id message} {
    incr ::sdc_warnings
    ::sta::sta_warn_counted $id $message
}
set ::sdc_warnings 0
read_sdc constraints/tlde_func.sdc
rename ::sta::sta_warn {}
rename ::sta::sta_warn_counted ::sta::sta_warn
if {$::sdc_warnings} { error "the SDC gave $::sdc_warnings warnings, such as names that match nothing" }
source flow/rc.tcl

# Metal1 carries the cell pins and rails, and TopMetal1 and up belong to the grid and the chip.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Clock gates
# They are dont_touch from the floorplan on, but the resizer can't buffer or tie a pin of a dont_touch instance,
# and timing-driven placement repairs as it goes. So the flag is lifted here and set again after the repairs.
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
unset_dont_touch $clock_gates

# Port registers at their pins
# Each interface's pin registers are put right inside their own pins and held there through global placement, so
# that a port path is one register and a short wire, as the port budgets assume, and the logic behind them is drawn
# towards the pins. Left alone, the placer put the result stream's output registers 1.1 mm from the north pins,
# beside the stream logic in the south of the middle column. Placement regions were no help here, because the
# global placer counts every keep-out of the floorplan inside each region and diverges.
set core [[ord::get_db_block] getCoreArea]
set port_registers {}
foreach term [[ord::get_db_block] getBTerms] {
    if {![regexp {^(dm|res|cfg)_} [$term getName]] || [$term getNet] eq "NULL"} continue
    set pin [$term getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - 10000)}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - 10000)}]
    if {[$pin xMin] < [$core xMin]} { set x [expr {[$core xMin] + 2000}] }
    if {[$pin yMin] < [$core yMin]} { set y [expr {[$core yMin] + 2000}] }
    if {[$pin yMax] > [$core yMax]} { set y [expr {[$core yMax] - 8000}] }
    foreach iterm [[$term getNet] getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isSequential]} continue
        if {([$term getIoType] eq "INPUT" && [$iterm isInputSignal]) || ([$term getIoType] eq "OUTPUT" && [$iterm isOutputSignal])} {
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lappend port_registers $inst
        }
    }
}
puts "port registers held at their pins: [llength $port_registers]"

# Global placement
global_placement -timing_driven -density 0.60

foreach inst $port_registers { $inst setPlacementStatus PLACED }

# Scan chains
# scan_en is left free through the repairs below. Held low, as the functional SDC has it, its net of some 7,300 scan
# enables would be a constant that neither buffer_ports nor repair_design buffers.
source flow/scan.tcl
unset_case_analysis [get_ports scan_en]

# Tie cells
# Synthesis shares one tie cell among all loads of a constant, including every SRAM's BIST pins. Each load gets its own.
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 2 $library/$cell/$port
}

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design
set_case_analysis 0 [get_ports scan_en]
# Setting the case analysis again drops the tie cells that repair_tie_fanout added from the logic constants, and
# their loads then show as unconstrained. A rebuilt timing graph finds them again.
sta::network_changed_non_sdc
set_dont_touch $clock_gates
source flow/spares.tcl

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

# Supplies of the new buffers
global_connect
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
    }
}
if {$unconnected} { error "$unconnected supply pins are unconnected" }

write_db $::env(FLOW_BUILD)/3_place.unchecked.odb

# Constraint checks
# An unconstrained endpoint, an unclocked register or a port without a budget fails the stage.
sta::redirect_string_begin
check_setup -verbose
set setup_text [sta::redirect_string_end]
# Spare flops have their clocks tied low (flow/spares.tcl), and they are the one kind of unclocked register let through.
set spare_clocks [regexp -all -inline -line {^  spare_[0-9]+_flop_[0-9]+/CLK\n} $setup_text]
if {[regexp {Warning: There (?:is|are) ([0-9]+) unclocked register/latch pins?\.\n} $setup_text header count] &&
    $count == [llength $spare_clocks]} {
    set setup_text [string map [list $header ""] $setup_text]
    foreach line $spare_clocks { set setup_text [string map [list $line ""] $setup_text] }
}
if {[string trim $setup_text] ne ""} {
    puts $setup_text
    error "check_setup is not clean"
}
file rename -force $::env(FLOW_BUILD)/3_place.unchecked.odb $::env(FLOW_BUILD)/3_place.odb
