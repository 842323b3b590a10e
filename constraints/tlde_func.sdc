# tlde functional mode: clk_dsp at 120 MHz, clk_cfg at 50 MHz, asynchronous

# Clocks
create_clock -name clk_dsp -period 8.333 [get_ports clk_dsp]
create_clock -name clk_cfg -period 20.000 [get_ports clk_cfg]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
# Clock nets are held to 0.22 ns at the slow corner, which is sign-off's clock-pin bar of 150 ps at the typical corner.
set_max_transition -clock_path 0.22 [all_clocks]

# Test pins
# Functional operation never shifts scan chains or bypasses the reset synchronizers, so both test controls stay low.
# Each scan_in reaches its chain only through an AND with scan_en, so it is held as well and has no budget here.
set_case_analysis 0 [get_ports {scan_en scan_mode scan_in[*]}]

# Drivers, loads and derates
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
# Data nets are held to 0.80 ns of slew, a tenth of the clk_dsp period, well inside the library's 2.5 ns.
set_max_transition 0.80 [current_design]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Demodulator interface
set dsp_reference [at_mean_arrival clk_dsp]
set demodulator_inputs [get_ports {dm_valid dm_re[*] dm_im[*] dm_carrier[*] dm_symbol_first dm_symbol_last dm_frame_first dm_pn}]
set_input_delay {*}$dsp_reference -max 3.3 $demodulator_inputs
set_input_delay {*}$dsp_reference -min 0.0 $demodulator_inputs
set_output_delay {*}$dsp_reference -max 3.3 [get_ports dm_ready]
set_output_delay {*}$dsp_reference -min 0.0 [get_ports dm_ready]

# Result stream
set result_outputs [get_ports {res_valid res_data[*] res_last}]
set_input_delay {*}$dsp_reference -max 4.2 [get_ports res_ready]
set_input_delay {*}$dsp_reference -min 0.0 [get_ports res_ready]
set_output_delay {*}$dsp_reference -max 4.2 $result_outputs
set_output_delay {*}$dsp_reference -min 0.0 $result_outputs

# Register port
set cfg_reference [at_mean_arrival clk_cfg]
set register_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$cfg_reference -max 9.0 $register_inputs
set_input_delay {*}$cfg_reference -min 0.0 $register_inputs
set_output_delay {*}$cfg_reference -max 9.0 $register_outputs
set_output_delay {*}$cfg_reference -min 0.0 $register_outputs

# Test ports
# Chain 0 holds the clk_cfg flops and chains 1 to 7 the clk_dsp flops. The outputs keep their shift budget here.
set_output_delay {*}$cfg_reference -max 8.0 [get_ports {scan_out[0]}]
set_output_delay {*}$cfg_reference -min 0.0 [get_ports {scan_out[0]}]
set dsp_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$dsp_reference -max 8.0 $dsp_scan_outputs
set_output_delay {*}$dsp_reference -min 0.0 $dsp_scan_outputs

# Resets
set_input_delay {*}$dsp_reference 0.0 [get_ports rst_dsp_n]
set_input_delay {*}$cfg_reference 0.0 [get_ports rst_cfg_n]
# rst_dsp_n is asynchronous and only reaches the first flop of its synchronizer. One clk_dsp period bounds the wire.
set_max_delay -ignore_clock_latency 8.333 -from [get_ports rst_dsp_n]
# No hold check applies to an asynchronous pin that enters through a synchronizer.
set_false_path -hold -from [get_ports rst_dsp_n]
# rst_cfg_n is asynchronous and only reaches the first flop of its synchronizer. One clk_cfg period bounds the wire.
set_max_delay -ignore_clock_latency 20.000 -from [get_ports rst_cfg_n]
# No hold check applies to an asynchronous pin that enters through a synchronizer.
set_false_path -hold -from [get_ports rst_cfg_n]

# Register port crossing
# The request level enters clk_dsp through a two-flop synchronizer, and the held address, write enable and write data are
# read only after it. One clk_dsp period keeps every bit settled before the synchronized request can be seen.
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks clk_cfg] -to [get_clocks clk_dsp]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_dsp]
# The acknowledge level enters clk_cfg through a two-flop synchronizer, and the read data are taken only after it.
# One clk_dsp period, under half the synchronizer's delay, keeps every bit settled in time.
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks clk_dsp] -to [get_clocks clk_cfg]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_cfg]
