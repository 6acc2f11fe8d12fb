#!/usr/bin/env bash
# Egress share test
set -euo pipefail
cd "$(dirname "$0")/../.."

build=build/egress_share
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$build"

# Build the testbench on the top's RTL and the kit cells that the wrappers use
echo "egress share test: building"
verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
    -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-ZERODLY \
    --top-module egress_share_tb -Mdir "$build/obj" \
    $(grep -v '^-v\|^+incdir\|^tb/' tb/mre_tb.f) \
    "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" tb/egress_share_tb.sv > "$build/build.log" 2>&1

# Run the starts that the sign-off runs
for run in "idle_start 1" "idle_start 4" "stalled_start 2" "handover 3"; do
    set -- $run
    echo "egress share test: running $1 with seed $2"
    "$build/obj/Vegress_share_tb" +test="$1" +seed="$2" | tee "$build/$1_seed$2.log"
    grep -q "^BENCH PASS" "$build/$1_seed$2.log"
done
echo "egress share test: passed"
