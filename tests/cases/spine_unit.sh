#!/usr/bin/env bash
# Spine unit test
set -euo pipefail
cd "$(dirname "$0")/../.."

build=build/spine_rtl
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$build"

# Build the testbench with the real slices and the kit cells that the wrappers use
echo "spine unit test: building"
verilator --binary --timing --timescale 1ns/1ps -j 3 -Wno-fatal -Wno-lint -Wno-style \
    -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-ZERODLY \
    --top-module spine_tb -Mdir "$build/unit" -f tests/cases/spine_unit.f \
    "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$build/unit_build.log" 2>&1

# Run two seeds
for seed in 1 2; do
    echo "spine unit test: running seed $seed"
    "$build/unit/Vspine_tb" +seed=$seed | tee "$build/unit_seed$seed.log"
    grep -q "^BENCH PASS" "$build/unit_seed$seed.log"
done
echo "spine unit test: passed"
