#!/usr/bin/env bash
# Egress share test
set -euo pipefail
cd "$(dirname "$0")/../.."

build=build/egress_share
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
sources=$(grep -v '^-v\|^+incdir\|^tb/' tb/mre_tb.f)
runs=("idle_start 1" "idle_start 4" "stalled_start 2" "handover 3" "three_loaded 1" "two_loaded 2" "one_loaded 3"
      "drain 3" "drain 6" "eg0_stalled 1" "eg1_stalled 2")
mkdir -p "$build"
rm -f "$build"/*_seed*.log "$build"/rate_spacing*.log

# Build a bench on the top's RTL and the kit cells that the wrappers use
build_bench() {
    local top=$1
    local bench=$2
    echo "egress share test: building $top"
    # shellcheck disable=SC2086
    verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
        -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-ZERODLY \
        --top-module "$top" -Mdir "$build/$top" \
        $sources \
        "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
        "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$bench" > "$build/$top.build.log" 2>&1 \
        || { tail -n 20 "$build/$top.build.log"; exit 1; }
}

# Run the starts that the sign-off runs
build_bench egress_share_tb tb/egress_share_tb.sv
for run in "${runs[@]}"; do
    set -- $run
    echo "egress share test: running $1 with seed $2"
    "$build/egress_share_tb/Vegress_share_tb" +test="$1" +seed="$2" > "$build/$1_seed$2.log"
    grep -E '^BENCH|^FIGURE' "$build/$1_seed$2.log"
    grep -q "^BENCH PASS" "$build/$1_seed$2.log"
done

# Hold the figures to the interface: 25% for every slice and a wait of at most 2 cycles with four loaded
share=$(cat "$build"/*_seed*.log | awk '$1 == "FIGURE" && $2 == "egress_share_min_pct" { print $3 }' | sort -g | head -n 1)
wait=$(cat "$build"/*_seed*.log | awk '$1 == "FIGURE" && $2 == "egress_wait_max_cycles" { print $3 }' | sort -g | tail -n 1)
if [ -z "$share" ] || [ -z "$wait" ]; then
    echo "egress share test: no run printed the share and wait figures"
    exit 1
fi
echo "egress share test: smallest share with four loaded $share%, longest wait $wait cycles"
awk -v share="$share" -v wait="$wait" 'BEGIN { exit !(share >= 25.0 && wait <= 2) }' \
    || { echo "egress share test: the RTL misses the stated 25% and 2 cycles"; exit 1; }

# Run the egress rate with a slow third slice, which must keep two copies at every edge
build_bench egress_rate_tb tb/egress_rate_tb.sv
for spacing in 2 3 4 6; do
    echo "egress share test: rate with a third slice every $spacing cycles"
    "$build/egress_rate_tb/Vegress_rate_tb" +spacing="$spacing" > "$build/rate_spacing$spacing.log"
    grep -E '^BENCH|^FIGURE|^edges' "$build/rate_spacing$spacing.log"
    grep -q "^BENCH PASS" "$build/rate_spacing$spacing.log"
done
echo "egress share test: passed, ${#runs[@]} starts and 4 spacings"
