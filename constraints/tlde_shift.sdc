# tlde scan shift: both clocks at 25 MHz

# Clocks
create_clock -name clk_dsp -period 40.000 [get_ports clk_dsp]
create_clock -name clk_cfg -period 40.000 [get_ports clk_cfg]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
# The same nets as in func, so the same limits
set_max_transition -clock_path 0.22 [all_clocks]

# Test pins
# Shift holds scan_en high to select the chains and scan_mode high to bypass the reset synchronizers.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# Drivers, loads and derates
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_transition 0.80 [current_design]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set dsp_reference [at_mean_arrival clk_dsp]
set cfg_reference [at_mean_arrival clk_cfg]

# clk_dsp ports
# Chain 0 holds the clk_cfg flops, chains 1 to 7 the clk_dsp flops.
set dsp_inputs [get_ports {rst_dsp_n dm_valid dm_re[*] dm_im[*] dm_carrier[*] dm_symbol_first dm_symbol_last
                           dm_frame_first dm_pn res_ready scan_en scan_mode scan_in[1] scan_in[2] scan_in[3]
                           scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set dsp_outputs [get_ports {dm_ready res_valid res_data[*] res_last scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                            scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$dsp_reference -max 8.0 $dsp_inputs
set_input_delay {*}$dsp_reference -min 0.0 $dsp_inputs
set_output_delay {*}$dsp_reference -max 8.0 $dsp_outputs
set_output_delay {*}$dsp_reference -min 0.0 $dsp_outputs

# clk_cfg ports
set cfg_inputs [get_ports {rst_cfg_n cfg_req cfg_we cfg_addr[*] cfg_wdata[*] scan_in[0]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*] scan_out[0]}]
set_input_delay {*}$cfg_reference -max 8.0 $cfg_inputs
set_input_delay {*}$cfg_reference -min 0.0 $cfg_inputs
set_output_delay {*}$cfg_reference -max 8.0 $cfg_outputs
set_output_delay {*}$cfg_reference -min 0.0 $cfg_outputs

# Register port crossing
# No chain crosses between the clocks, and the functional handshake still passes two-flop synchronizers.
# One shift period bounds its wires.
set_max_delay -ignore_clock_latency 40.000 -from [get_clocks clk_cfg] -to [get_clocks clk_dsp]
# The clocks come from separate tester channels, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_dsp]
# The acknowledge level and read data cross back through a two-flop synchronizer. One shift period bounds them.
set_max_delay -ignore_clock_latency 40.000 -from [get_clocks clk_dsp] -to [get_clocks clk_cfg]
# The clocks come from separate tester channels, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_cfg]
