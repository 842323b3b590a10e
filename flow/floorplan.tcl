# Floorplan stage: die, rows, tracks, macros, pins and power grid

# Design and libraries
read_db $::env(FLOW_BUILD)/1_synth.odb
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_sdc constraints/tlde_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Synthesis buffers
remove_buffers

# Die and core
# The core is 2,550.72 x 1,700.4 um (3:2), sized in the specification for 53% utilization at the routed size. Its
# margins of 10.08 and 11.34 um put its corner on the site grid.
initialize_floorplan -site CoreSite -die_area {0 0 2570.88 1723.08} -core_area {10.08 11.34 2560.80 1711.74}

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
