#!/usr/bin/env bash
# Cell count of one RTL unit synthesized alone at the typical corner: scripts/unit_cells.sh MODULE [OUT_DIR]
set -euo pipefail
cd "$(dirname "$0")/.."

unit=$1
out=${2:-build/unit_cells}
mkdir -p "$out"
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
cells=$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Same banned and don't-use cells as the flow's synthesis
dont_use="-dont_use sg13g2_mux4_1 -dont_use sg13g2_dlygate4sd1_1 -dont_use sg13g2_dlygate4sd2_1 -dont_use sg13g2_slgcp_1"

TMPDIR=/tmp TERM=xterm yosys -q -l "$out/$unit.log" -p "
read_liberty -lib $cells
read_liberty -lib $sram/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
read_liberty -lib $sram/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
read_slang --top $unit $files
hierarchy -top $unit
synth -top $unit -flatten
dfflibmap -liberty $cells $dont_use
abc -liberty $cells $dont_use
opt_clean -purge
tee -o $out/$unit.stat stat -liberty $cells
"
awk -v unit="$unit" '/ cells$/ { count = $1 } /Chip area/ { area = $NF } END { print unit, count, "cells,", area, "um2" }' "$out/$unit.stat"
