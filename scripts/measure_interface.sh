#!/usr/bin/env bash
# Interface timing figures on the RTL: scripts/measure_interface.sh
set -uo pipefail
cd "$(dirname "$0")/.."

work=${MEASURE_DIR:-build/measure_interface}
jobs=${MEASURE_JOBS:-3}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
    echo "MEASURE FAIL: $*"
    exit 1
}

mkdir -p "$work"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || fail "no design.json"

# Build
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --top-module measure_interface -o measure --build-jobs "$jobs" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    -Irtl --Mdir "$work/obj" $rtl \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    tb/models/sg13g2_slgcp_1.v scripts/measure_interface.sv > "$work/build.log" 2>&1 \
    || fail "verilator build failed (see $work/build.log)"

dy() {
    case $1 in
        1|3|5) echo 2 ;;
        7) echo 16 ;;
        *) echo 4 ;;
    esac
}

# Cases, one simulation each
# Every mode in turn ends a frame with its first run, followed at once by two symbols of a frame in every mode,
# and once by more symbols of its own frame. The gap cases start the 2K PP8 frame after a 2K PP7 run 0 to 240
# cycles late, and the long frames run into the saturated symbol count.
rm -f "$work"/*.args "$work"/*.log
echo "+test=frames +frames=0:6:8,0:0:2" > "$work/pp7_pp1.args"
echo "+test=cfg_reset" > "$work/cfg_reset.args"
for fft in 0 1 2; do
    for pattern in 0 1 2 3 4 5 6 7; do
        run="$fft:$pattern:$((2 * $(dy $pattern)))"
        frames="w$fft:$pattern:$((2 * $(dy $pattern) + 2))"
        for next_fft in 0 1 2; do
            for next_pattern in 0 1 2 3 4 5 6 7; do
                frames="$frames,w$run,$next_fft:$next_pattern:2"
            done
        done
        echo "+test=frames +report_min=1 +frames=$frames" > "$work/sweep_${fft}_${pattern}.args"
    done
done
for gap in $(seq 0 12 240); do
    echo "+test=frames +gap=$gap +frames=0:6:8,0:7:2" > "$work/gap_$gap.args"
done
for pattern in 0 1 2 3 4 5 6 7; do
    echo "+test=frames +report_min=100 +frames=0:$pattern:4130" > "$work/saturated_$pattern.args"
done

ls "$work"/*.args | xargs -P "$jobs" -I{} sh -c \
    'timeout 3600 '"$work"'/obj/measure $(cat {}) > $(dirname {})/$(basename {} .args).log 2>&1'

# Results
for log in "$work"/*.log; do
    [ "$(basename "$log")" = build.log ] && continue
    grep -q -e '%Error' -e 'MEASURE FAIL' -e 'Assertion failed' "$log" && fail "$log reports an error"
    case $log in
        *cfg_reset.log) grep -q '^CFG RESET' "$log" || fail "$log is incomplete" ;;
        *) grep -q '^FIGURE dm_ready_stretch_pass_o_max' "$log" || fail "$log is incomplete" ;;
    esac
done
echo "== 2K PP7 frame with a run, then 2K PP1"
grep -h -e '^FIGURE' -e '^TRIGGER' -e '^STALLS' "$work/pp7_pp1.log"
echo "== every mode ending a frame with a run, then every mode, longest stretches"
grep -h '^FIGURE' "$work"/sweep_*.log | sed 's/ [0-9]* triggers, [0-9]* runs//; s/, longest in.*//' \
    | grep -v dm_ready_stretches | sort | uniq -c
grep -h '^STALLS' "$work"/sweep_*.log | sed 's/.* to \([0-9]*\) cycles$/\1 &/' | sort -n | tail -12 | cut -d' ' -f2-
echo "frame pairs with dm_ready low: $(grep -h '^STALLS' "$work"/sweep_*.log | wc -l) of $((24 * 25))," \
    "of them with the run's pattern and FFT size: $(grep -h '^STALLS' "$work"/sweep_*.log \
    | tr -d : | awk '$2 == $5 && $3 == $6 || / own /' | wc -l)"
grep -h '^HOLDS.* own ' "$work"/sweep_*.log | sed 's/.* held \([0-9]*\) cycles for pass E.*/\1/' | sort -n | uniq -c \
    | awk '{ print "store writes held by pass E within one frame for " $2 " cycles in " $1 " of 24 modes" }'
echo "== 2K PP7 frame with a run, then 2K PP8 after a gap"
for gap in $(seq 0 12 240); do
    echo "gap $gap: $(grep -h '^FIGURE dm_ready_stretches' "$work/gap_$gap.log")"
done
echo "== one frame of 4,130 symbols in 2K"
for pattern in 0 1 2 3 4 5 6 7; do
    echo "PP$((pattern + 1)):"
    grep -h -e '^FIGURE dm_ready_stretches' -e '^FIGURE processing' -e '^FIGURE trigger' "$work/saturated_$pattern.log"
done
echo "== clk_cfg reset during a write"
grep -h '^CFG RESET' "$work/cfg_reset.log"
