#!/usr/bin/env bash
# Scan shift simulation of the tlde netlist: scripts/scan_shift_sim.sh [DESIGN.odb|NETLIST.v] [CHAINS.txt]
set -uo pipefail
cd "$(dirname "$0")/.."

design=${1:-build/flow/3_place.odb}
chains=${2:-build/flow/scan_chains.txt}
work=${SCAN_SIM_DIR:-build/scan_sim}
platform_lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib
sram_lib=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lib

fail() {
    echo "SCAN SHIFT FAIL: $*"
    exit 1
}

[ -f "$design" ] || fail "no design at $design"
[ -f "$chains" ] || fail "no chain list at $chains"
rm -rf "$work"
mkdir -p "$work"

# Netlist as the database holds it
case $design in
    *.odb)
        cat > "$work/write_netlist.tcl" <<EOF
read_db $design
write_verilog $work/netlist.v
EOF
        openroad -no_init -no_splash -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
            || fail "write_verilog failed (see $work/write_netlist.log)"
        ;;
    *.v)
        cp "$design" "$work/netlist.v"
        ;;
    *)
        fail "$design is neither a database nor a netlist"
        ;;
esac

# Cell models
# Standard cells come from their Liberty functions, with no delays. The SRAMs are left empty, since no chain runs
# through them and no scan flop captures their outputs while scan_en is high.
yosys -q -p "read_liberty -ignore_miss_func $platform_lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.v" \
    > "$work/cells.log" 2>&1 || fail "no cell models (see $work/cells.log)"
yosys -q -p "read_liberty -lib $sram_lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib $sram_lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib; write_verilog -noattr -blackboxes $work/macros.v" \
    > "$work/macros.log" 2>&1 || fail "no SRAM stubs (see $work/macros.log)"

# Chain lengths
lengths=$(awk '$1 == "chain" { printf "+length%d=%d ", $2, $4 }' "$chains")
[ "$(wc -w <<< "$lengths")" -eq 8 ] || fail "$chains lists $(wc -w <<< "$lengths") chains, not 8"

# Build and run
# Every flop starts from a random value, so a chain that is shorter or longer than listed can't pass by chance.
timeout 900 verilator --binary --timing -j 4 -O1 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
    --top-module scan_shift_sim -Mdir "$work/obj" \
    scripts/scan_shift_sim.sv "$work/cells.v" "$work/macros.v" "$work/netlist.v" > "$work/build.log" 2>&1 \
    || fail "verilator build failed (see $work/build.log)"
timeout 300 "$work/obj/Vscan_shift_sim" +verilator+rand+reset+2 +verilator+seed+7 $lengths > "$work/run.log" 2>&1
status=$?
grep -v "^- " "$work/run.log" | grep -v "^$" | head -20
result=$(grep -E "^SCAN SHIFT (PASS|FAIL)" "$work/run.log" | tail -1)
[ $status -eq 0 ] || fail "simulation ended with status $status"
[ -n "$result" ] || fail "the simulation printed no result"
[[ $result == "SCAN SHIFT PASS"* ]] || exit 1
