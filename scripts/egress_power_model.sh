#!/usr/bin/env bash
# Egress power model runs
set -euo pipefail
cd "$(dirname "$0")/.."

out=${POWER_MODEL_DIR:-build/checks/egress/power_model}
rule_patch=scripts/egress_share_rule.patch
release_source=$out/release_source
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out"

# Rebuild release 1.2's egress rule on a copy of the RTL by reversing the rule's patch
echo "egress power model: reversing $rule_patch on a copy of rtl/ in $release_source"
rm -rf "$release_source"
mkdir -p "$release_source"
cp -r rtl "$release_source/rtl"
patch -p1 -R -F 0 --batch --no-backup-if-mismatch -d "$release_source" < "$rule_patch" > "$out/release_source.log" 2>&1 \
    || { cat "$out/release_source.log"; echo "egress power model: $rule_patch does not reverse on rtl/"; exit 1; }

# Build the workload testbench with the probe on each RTL and run the sign-off's own start
# Verilator runs it, because the sign-off's activity comes from its random stream. Compile without
# optimization, because the workload test's long coroutine takes a quarter of an hour at -Os.
for name in release fix; do
    rtl=rtl
    [ "$name" = release ] && rtl=$release_source/rtl
    sources=$(grep -v '^-v\|^+incdir' tb/mre_tb.f | sed "s#^rtl/#$rtl/#")
    echo "egress power model: building the workload testbench on $rtl"
    # shellcheck disable=SC2086
    verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
        -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-ZERODLY \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" --top-module mre_tb -Mdir "$out/$name" +incdir+tb $sources \
        "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
        "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" scripts/egress_toggle_probe.sv > "$out/$name.build.log" 2>&1 \
        || { tail -n 20 "$out/$name.build.log"; exit 1; }
    echo "egress power model: running the workload test on $rtl"
    "$out/$name/Vmre_tb" +test=workload +seed=1 +toggle_file="$out/$name.trace" > "$out/$name.log"
    grep -q "^BENCH PASS" "$out/$name.log" || { tail -n 20 "$out/$name.log"; exit 1; }
done

python3 scripts/egress_power_model.py --release "$out/release.trace,$out/release.log" \
    --fix "$out/fix.trace,$out/fix.log" --out "$out/schedules.tsv" "$@"
