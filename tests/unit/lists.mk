# Unit test of the peak search, TxID check and result stream, at the planned depth and both ends of the range
PYTHON ?= python3

UNIT_LISTS_DIR := build/unit_lists
UNIT_LISTS_RTL := rtl/peak_search.v rtl/peak_list.v rtl/txid_check.v rtl/result_stream.v rtl/clock_gate.v
UNIT_LISTS_DEPTHS := 12 8 16

.PHONY: unit-lists

unit-lists:
	mkdir -p $(UNIT_LISTS_DIR)
	for depth in $(UNIT_LISTS_DEPTHS); do \
		$(PYTHON) tests/unit/gen_lists_vectors.py --depth $$depth --out $(UNIT_LISTS_DIR)/vectors_$$depth || exit 1; \
		verilator --binary --timing --assert -j 2 -Wno-fatal --top-module lists_tb -GPEAK_DEPTH=$$depth \
			-MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" -Mdir $(UNIT_LISTS_DIR)/obj_$$depth \
			$(UNIT_LISTS_RTL) tb/models/sg13g2_slgcp_1.v tests/unit/lists_tb.sv \
			> $(UNIT_LISTS_DIR)/build_$$depth.log 2>&1 || { tail -40 $(UNIT_LISTS_DIR)/build_$$depth.log; exit 1; }; \
		$(UNIT_LISTS_DIR)/obj_$$depth/Vlists_tb +vectors=$(UNIT_LISTS_DIR)/vectors_$$depth/lists.mem \
			| tee $(UNIT_LISTS_DIR)/sim_$$depth.log; \
		test "$$(grep '^BENCH' $(UNIT_LISTS_DIR)/sim_$$depth.log)" = "BENCH PASS" || exit 1; \
	done
