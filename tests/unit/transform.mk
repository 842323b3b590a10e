# Unit test of the profile banks and the inverse transform
PYTHON ?= python3

UNIT_TRANSFORM_DIR := build/unit_transform
UNIT_TRANSFORM_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
UNIT_TRANSFORM_RTL := rtl/profile_banks.v rtl/mode_constants.v rtl/transform.v rtl/butterfly.v rtl/twiddle_rom.v \
	rtl/twiddle_table.v rtl/sram_tp_512x32.v
UNIT_TRANSFORM_MODELS := $(UNIT_TRANSFORM_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(UNIT_TRANSFORM_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: unit-transform

unit-transform:
	mkdir -p $(UNIT_TRANSFORM_DIR)
	$(PYTHON) scripts/gen_twiddle.py $(UNIT_TRANSFORM_DIR)/twiddle_table.v
	diff -q $(UNIT_TRANSFORM_DIR)/twiddle_table.v rtl/twiddle_table.v
	$(PYTHON) scripts/gen_mode_constants.py $(UNIT_TRANSFORM_DIR)/mode_constants.v
	diff -q $(UNIT_TRANSFORM_DIR)/mode_constants.v rtl/mode_constants.v
	$(PYTHON) tests/unit/gen_transform_vectors.py --out $(UNIT_TRANSFORM_DIR)/vectors
	verilator --binary --timing --assert -j 2 -Wno-fatal -DFUNCTIONAL --top-module transform_tb \
		-Mdir $(UNIT_TRANSFORM_DIR)/obj $(UNIT_TRANSFORM_RTL) $(UNIT_TRANSFORM_MODELS) tests/unit/transform_tb.sv \
		> $(UNIT_TRANSFORM_DIR)/build.log 2>&1 || (tail -40 $(UNIT_TRANSFORM_DIR)/build.log; false)
	$(UNIT_TRANSFORM_DIR)/obj/Vtransform_tb +vectors=$(UNIT_TRANSFORM_DIR)/vectors | tee $(UNIT_TRANSFORM_DIR)/sim.log
	test "$$(grep '^BENCH' $(UNIT_TRANSFORM_DIR)/sim.log)" = "BENCH PASS"
