# Floorplan stage: die, rows, tracks, macros, pins and power grid

# Design and libraries
read_db $::env(FLOW_BUILD)/1_synth.odb
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_sdc constraints/tlde_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Die and core
# Release 1.1's cells and macros take about 2.13 mm2 once routed, the macros 1.203 mm2 of it. At 53% the core needs
# 2.13 / 0.53 = 4.02 mm2, which at 3:2 is 2,455.6 x 1,637.1 um, rounded here to 5,116 sites and 433 rows. The macros,
# keep-outs, pin ranges and the floorplan check all follow these two figures. Margins of 10.08 and 11.34 um put the
# core's corner on the site grid.
set core_width 2455.68
set core_height 1636.74
set margin_x 10.08
set margin_y 11.34
set sites [expr {$core_width / 0.48}]
if {abs($sites - round($sites)) > 1e-6} { error "core width $core_width um is not a whole number of 0.48 um sites" }
set die_area [list 0 0 [format %.2f [expr {$core_width + 2 * $margin_x}]] [format %.2f [expr {$core_height + 2 * $margin_y}]]]
set core_area [list $margin_x $margin_y [format %.2f [expr {$margin_x + $core_width}]] [format %.2f [expr {$margin_y + $core_height}]]]
initialize_floorplan -site CoreSite -die_area $die_area -core_area $core_area

# Tracks
# Metal1 to Metal5 use the cells' own grid (0.48 um across, 0.42 um up). The platform's tracks miss it.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

source flow/macros.tcl
# Rows stop 4 um short of a macro's side. At the usual 2 um, a cell at the end of the row just below a bank's corner
# left 1.8 um of p-well to the macro's n-well, which the kit's NW.b1 rule refuses.
cut_rows -halo_width_x 4
source flow/pins.tcl

# Scan flops
# scan_replace crashes on IHP once the power grid exists, so every flop takes its scan twin here. The chains are
# stitched by placement in the next stage.
scan_replace
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        [$inst findITerm SCE] connect $scan_enable
        incr scan_flops
    }
}
puts "scan flops: $scan_flops"

source flow/pdn.tcl

# Clock gates
# The platform lists sg13g2_slgcp_1 as don't use, so the resizer must never touch the instances that the RTL asks for.
# This comes after the grid, because global_connect skips dont_touch instances.
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
set_dont_touch $clock_gates
puts "clock gates kept: [llength $clock_gates]"

write_db $::env(FLOW_BUILD)/2_floorplan.odb
