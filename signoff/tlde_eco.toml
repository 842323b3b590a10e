include = ["signoff/tlde.limits.toml", "signoff/power_sources.toml"]
# Release 1.3, the metal-only ECO of release 1.1: the patched copy that make builds under build/eco/src
design = "build/eco/src/design.json"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/tlde_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tlde_shift.sdc"]

# The ECO's layout, the patched RTL's synthesis and the kit update's copies
[vars]
layout = "build/eco/6_final"
kit = "build/kit"

[files]
synth = "build/eco/1_synth.v"
odb = "$layout.odb"
gds = "$layout.gds"

# Updated kit
# The rules keep their file name, so that sign-off still spreads them to the slow and fast corners.
[platform]
lef = ["$kit/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"]

[[corner]]
name = "slow_1p08V_125C"
rcx = "$kit/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
rcx = "$kit/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
rcx = "$kit/IHP_rcx_patterns.rules"

# What the ECO keeps of release 1.1
# Only the spare gates' connections and the wiring change, so the cells, their places and the fill are frozen with the
# clock tree, the pins and the outline.
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]

# Design slew limit of data nets, which both modes' SDC set (clock nets are held tighter there)
[timing]
max_slew_ns = 0.80

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["port.request_level", "target.acknowledge_level"]
reason = "the register port's request and acknowledge levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["port.held_address", "port.held_data", "port.held_write"]
reason = "held from the request's rise until the acknowledge returns; clk_dsp reads them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["registers.read_data"]
to = ["port.cfg_rdata"]
reason = "read data is held while the acknowledge level is high; clk_cfg loads it on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_dsp_n"]
to = ["dsp_reset_sync.stages"]
modes = ["func"]
reason = "outside reset pin, asserted and released through the clk_dsp reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["cfg_reset_sync.stages"]
modes = ["func"]
reason = "outside reset pin, asserted and released through the clk_cfg reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_dsp_n", "rst_cfg_n"]
modes = ["shift"]
reason = "scan_mode bypasses both reset synchronizers during shift, and the tester holds the resets inactive"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis; the RTL ties scan_out low until then"

# Structure
[[allow]]
what = "constant_output"
names = ["res_data[62]"]
reason = "bit 62 belongs to the word-type field, whose codes (header 0xA, group 1 0x1, group 2 0x2) all have it at 0"

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "registers are 32-bit words at byte addresses, so the two low address bits are ignored as the interface specifies"

[[allow]]
what = "unread_input"
names = ["dm_symbol_last"]
reason = "the combiner finds a symbol's last pilot from the mode's last carrier index, so the end-of-symbol flag carries nothing it needs"
