# Unit test of the pilot combiner, pilot store and interpolator

FRONT_BUILD := build/unit_front
FRONT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
FRONT_RTL := rtl/pilot_combiner.v rtl/pilot_store.v rtl/interpolator.v rtl/catmull_rom_filter.v \
             rtl/sram_sp_512x64.v
FRONT_MODELS := $(FRONT_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(FRONT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: unit-front

unit-front:
	mkdir -p $(FRONT_BUILD)
	python3 tests/unit/gen_front_vectors.py $(FRONT_BUILD)
	verilator -Wall --lint-only tests/unit/front_lint.vlt --top-module pilot_combiner rtl/pilot_combiner.v
	verilator -Wall --lint-only tests/unit/front_lint.vlt --top-module pilot_store rtl/pilot_store.v \
	    rtl/sram_sp_512x64.v $(FRONT_MODELS) +define+FUNCTIONAL
	verilator -Wall --lint-only tests/unit/front_lint.vlt --top-module interpolator rtl/interpolator.v \
	    rtl/catmull_rom_filter.v
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL --top-module front_tb \
	    --Mdir $(FRONT_BUILD)/obj tests/unit/front_tb.sv $(FRONT_RTL) $(FRONT_MODELS) -o front_tb
	$(FRONT_BUILD)/obj/front_tb | tee $(FRONT_BUILD)/front_tb.log
	! grep -q 'BENCH FAIL' $(FRONT_BUILD)/front_tb.log
	grep -qx 'BENCH PASS' $(FRONT_BUILD)/front_tb.log
