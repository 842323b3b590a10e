`verilator_config
// kit SRAM models are not ours to lint
lint_off -file "*/sg13g2_sram/verilog/*"
