# Unit test of the register port, its crossing, the register bank and the run engine
UNIT_CONTROL_DIR := build/unit_control
UNIT_CONTROL_RTL := rtl/sync_2ff.v rtl/reset_sync.v rtl/clock_gate.v rtl/cfg_port.v rtl/cfg_target.v \
	rtl/reg_bank.v rtl/run_engine.v
UNIT_CONTROL_MODELS := tb/models/sg13g2_slgcp_1.v

.PHONY: unit-control

unit-control:
	mkdir -p $(UNIT_CONTROL_DIR)
	verilator --binary --timing --assert -j 2 -Wno-fatal --top-module control_tb \
		-Mdir $(UNIT_CONTROL_DIR)/obj $(UNIT_CONTROL_RTL) $(UNIT_CONTROL_MODELS) tests/unit/control_tb.sv \
		> $(UNIT_CONTROL_DIR)/build.log 2>&1 || (tail -40 $(UNIT_CONTROL_DIR)/build.log; false)
	$(UNIT_CONTROL_DIR)/obj/Vcontrol_tb | tee $(UNIT_CONTROL_DIR)/sim.log
	test "$$(grep '^BENCH' $(UNIT_CONTROL_DIR)/sim.log)" = "BENCH PASS"
