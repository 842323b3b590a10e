# ORFS settings for synthesis of tlde; the later stages are our own Tcl under flow/
TLDE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = tlde
export DESIGN_NICKNAME = tlde
export PLATFORM = ihp-sg13g2

export VERILOG_FILES ?= $(sort $(wildcard $(TLDE_ROOT)/rtl/*.v))
export SDC_FILE = $(TLDE_ROOT)/constraints/tlde_func.sdc
export SYNTH_HDL_FRONTEND = slang

# SRAM views
# The two-port 512x32 is not in the platform folder, so both macros come from the PDK itself.
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_SINGLE = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_DUAL = RM_IHPSG13_2P_512x32_c2_bm_bist

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_SINGLE).lef $(SRAM_DIR)/lef/$(SRAM_DUAL).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_SINGLE).gds $(SRAM_DIR)/gds/$(SRAM_DUAL).gds
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM_SINGLE)_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM_DUAL)_typ_1p20V_25C.lib

export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_SINGLE)_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_DUAL)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_SINGLE)_fast_1p32V_m55C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_DUAL)_fast_1p32V_m55C.lib

# Synthesis
# The three cells that the kit update bans are never used.
# The platform appends its own list, in which sg13g2_slgcp_1 stands; the clock_gate wrapper instantiates it directly.
export DONT_USE_CELLS = sg13g2_mux4_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1

# Module names stay on the cells, so placement and reports can find each unit.
export SYNTH_HIERARCHICAL = 1

# The speed script gives slow logic on this kit, and the area script maps for delay as well.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333

# The twiddle and mode tables are constant case statements that Yosys first infers as ROMs (7,680 bits
# each) before mapping them to logic; no RAM is inferred anywhere else.
export SYNTH_MEMORY_MAX_BITS = 16384
