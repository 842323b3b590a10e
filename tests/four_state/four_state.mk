# Four-state reset simulation of tlde in Icarus Verilog
PYTHON ?= python3
PDK_ROOT ?= /opt/pdk

FOUR_STATE_DIR ?= build/four_state
FOUR_STATE_RTL_DIR ?= rtl
FOUR_STATE_TIMEOUT_S := 300

FOUR_STATE_RTL = $(patsubst rtl/%,$(FOUR_STATE_RTL_DIR)/%,$(shell $(PYTHON) -c \
	'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# Kit models: SRAM behaviour needs FUNCTIONAL. Icarus takes the kit's clock gate cell, whose
# specify block it skips, so the delayed timing-check nets follow their inputs.
FOUR_STATE_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
FOUR_STATE_STDCELL := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
FOUR_STATE_MODELS := $(FOUR_STATE_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(FOUR_STATE_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(FOUR_STATE_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(FOUR_STATE_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(FOUR_STATE_STDCELL)/sg13g2_stdcell.v \
	$(FOUR_STATE_STDCELL)/sg13g2_udp.v

.PHONY: four-state

# The testbench goes first so that the RTL, which has no timescale, takes its 1 ns / 1 ps.
# The kit's cell library draws one "sorry" line per unsupported specify path, filtered from the summary.
# RTL assertions with X operands fail in the first clk_dsp edges, while the reset synchroniser fills, so
# only those after the testbench's "checks open" time count.
four-state:
	@mkdir -p $(FOUR_STATE_DIR)
	@start=$$(date +%s.%N); \
	elapsed() { awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"; }; \
	if [ -z "$(strip $(FOUR_STATE_RTL))" ]; then \
		echo "four-state: FAIL (no RTL file list from design.json)"; exit 1; \
	fi; \
	if ! iverilog -g2012 -DFUNCTIONAL -s reset_tb -o $(FOUR_STATE_DIR)/reset_tb.vvp \
		tests/four_state/reset_tb.v $(FOUR_STATE_RTL) $(FOUR_STATE_MODELS) \
		> $(FOUR_STATE_DIR)/compile.log 2>&1; then \
		grep -v 'sorry: ifnone' $(FOUR_STATE_DIR)/compile.log | head -20; \
		echo "four-state: FAIL (compile error, $(FOUR_STATE_DIR)/compile.log)"; exit 1; \
	fi; \
	timeout $(FOUR_STATE_TIMEOUT_S) vvp -n $(FOUR_STATE_DIR)/reset_tb.vvp > $(FOUR_STATE_DIR)/run.log 2>&1; \
	status=$$?; \
	grep -v -e '^ERROR: .*\.v:[0-9]*: *$$' -e '^ *Time: ' $(FOUR_STATE_DIR)/run.log; \
	asserts=$$(grep -c '^ *Time: ' $(FOUR_STATE_DIR)/run.log); \
	late=$$(awk '/^checks open at/ { open = $$4 } /^ *Time: / { time[++n] = $$2 } \
		END { for (i = 1; i <= n; i++) if (open == "" || time[i] + 0 >= open + 0) late++; print late + 0 }' \
		$(FOUR_STATE_DIR)/run.log); \
	echo "RTL assertions failed: $$((asserts - late)) before the reset acted, $$late after"; \
	last=$$(grep . $(FOUR_STATE_DIR)/run.log | tail -1); \
	if [ $$status -ne 0 ]; then \
		echo "four-state: FAIL (simulator exit $$status, $$(elapsed) s)"; exit 1; \
	elif [ $$late -ne 0 ]; then \
		echo "four-state: FAIL (RTL assertion after reset, $(FOUR_STATE_DIR)/run.log, $$(elapsed) s)"; exit 1; \
	elif [ "$$last" != "FOUR-STATE PASS" ]; then \
		echo "four-state: FAIL (control output unknown or run incomplete, $$(elapsed) s)"; exit 1; \
	fi; \
	echo "four-state: PASS ($$(elapsed) s)"
