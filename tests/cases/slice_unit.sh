#!/usr/bin/env bash
# Build and run the slice unit testbench in Verilator
set -euo pipefail
cd "$(dirname "$0")/../.."

build=build/slice_rtl
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
seeds=${SEEDS:-"7 1 2"}
mkdir -p "$build"

echo "slice unit test: building"
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
    --top-module slice_tb -Mdir "$build/vl" -f tests/cases/slice_rtl.f "$cells" tb/unit/slice_tb.sv > "$build/verilator_build.log"

for seed in $seeds; do
    echo "slice unit test: running seed $seed"
    "$build/vl/Vslice_tb" +seed="$seed" | tee "$build/unit_seed$seed.log"
    grep -q "^BENCH PASS" "$build/unit_seed$seed.log"
done
echo "slice unit test: passed"
