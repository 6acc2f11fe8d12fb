#!/usr/bin/env bash
# Sign-off of every level
set -u -o pipefail
cd "$(dirname "$0")/.."

case "${1:-}" in
    "") ;;
    clean) make clean ;;
    *) echo "usage: scripts/signoff.sh [clean]"; exit 2 ;;
esac

cores=${THREADS:-4}
out=build/checks/signoff
mkdir -p "$out"
names=()
results=()
seconds=()
lines=()

# Keep a step's result
record() {
    names+=("$1")
    results+=("$2")
    seconds+=("$3")
    lines+=("$(grep -v '^\s*$' "$out/$1.log" | tail -n 1 | cut -c1-90)")
    tail -n 3 "$out/$1.log" | sed 's/^/   | /'
}

# Tell whether signoff/pending lists a step as a known miss
listed() {
    awk -v key="$1" '$1 == key { found = 1 } END { exit !found }' signoff/pending
}

# Run one step
step() {
    local name=$1
    shift
    local start=$SECONDS
    local result=FAIL
    echo "== $name: $*"
    if "$@" > "$out/$name.log" 2>&1; then
        result=pass
    elif listed "$name"; then
        result=open
    fi
    record "$name" "$result" $((SECONDS - start))
}

# Run a whole sign-off with its figures recorded and judge it by its verdict line
# The release bars need a run of their own, because a release run compares its figures with the record.
signoff_step() {
    local name=$1
    local config=$2
    shift 2
    local options=("$@")
    local start=$SECONDS
    local result=FAIL
    if [ ${#options[@]} -eq 0 ]; then
        options=(--record)
    fi
    echo "== $name: signoff run $config -j $cores ${options[*]}"
    signoff run "$config" -j "$cores" "${options[@]}" > "$out/$name.log" 2>&1
    case "$(tail -n 1 "$out/$name.log")" in
        "SIGNOFF PASS"*) result=pass ;;
        "SIGNOFF OPEN"*) result=open ;;
    esac
    record "$name" "$result" $((SECONDS - start))
}

# List the files that a sign-off configuration names under build/
named_files() {
    python3 - "$1" <<'EOF'
import sys
import tomllib

with open(sys.argv[1], "rb") as handle:
    config = tomllib.load(handle)
paths = list(config.get("files", {}).values())
for macro in config.get("macro", []):
    for key in ("lef", "gds"):
        if key in macro:
            paths.append(macro[key])
    if isinstance(macro.get("lib"), dict):
        paths.extend(macro["lib"].values())
print(" ".join(sorted({path for path in paths if path.startswith("build/")})))
EOF
}

# Sign-off configurations of both products, each slice before its top, with the product that builds each level
configs=(signoff/mre_slice.toml signoff/mre_top.toml signoff/mre_col_slice.toml signoff/mre_col_top.toml)
declare -A product=([mre_slice]=engine [mre_top]=engine [mre_col_slice]=column [mre_col_top]=column)

# Build each level up to the files that its sign-off reads
for config in "${configs[@]}"; do
    level=$(basename "$config" .toml)
    step "build-$level" make PRODUCT="${product[$level]}" THREADS="$cores" $(named_files "$config")
done

# Run the sign-off, one level at a time
for config in "${configs[@]}"; do
    level=$(basename "$config" .toml)
    signoff_step "signoff-$level" "$config"
done

# Run the checks of the RTL, which both products share: the spine's equivalence, the four-state reset and the
# egress share and rate figures, which the sign-off takes from no bench but mre_tb
step equiv-spine make equiv-spine
step reset-xcheck make reset-xcheck
step egress-share bash tests/cases/egress_share.sh

# Run the checks that the sign-off doesn't make on each product's layouts, the column's steps under names of their own
# Check that the ECO stage stops on a gate beyond the spares' reach, then the flat timing, clocks, scan, drop, power,
# thresholds and floorplans, and build the hand-off views of both levels and read them back.
for name in engine column; do
    if [ "$name" = engine ]; then
        prefix=""
        slice=mre_slice
        top=mre_top
        floorplan=check-floorplan
        readback=handoff-readback
    else
        prefix=column-
        slice=mre_col_slice
        top=mre_col_top
        floorplan=column-floorplan
        readback=column-readback
    fi
    step "${prefix}eco-reach-check" make PRODUCT="$name" eco-reach-check
    for check in flat-timing slice-pin-share clock-insertion scan-shift sensor-ir idle-power spine-power spare-power \
                 hold-buffers slvt-share; do
        step "$prefix$check" make PRODUCT="$name" "$check"
    done
    step "$floorplan-slice" python3 scripts/check_floorplan.py \
        --def "build/$slice/final.def" --level slice --stage final \
        --settings flow/slice/settings.tcl --settings "flow/levels/$slice.tcl" --limits "signoff/$slice.limits.toml"
    step "$floorplan-top" python3 scripts/check_floorplan.py \
        --def "build/$top/final.def" --level top --stage final --lef "build/$top/views/mre_slice.lef" --lef views/tsensor.lef \
        --settings flow/top/settings.tcl --settings "flow/levels/$top.tcl" --limits "signoff/$top.limits.toml"
    step "${prefix}handoff" make PRODUCT="$name" THREADS="$cores" handoff
    step "$readback" make PRODUCT="$name" handoff-readback
done

# Print the summary
failed=0
echo
printf '%-22s %-6s %8s  %s\n' step result seconds "last line"
for index in "${!names[@]}"; do
    printf '%-22s %-6s %8s  %s\n' "${names[$index]}" "${results[$index]}" "${seconds[$index]}" "${lines[$index]}"
    if [ "${results[$index]}" = FAIL ]; then
        failed=$((failed + 1))
    fi
done
echo "logs in $out; $SECONDS s in all with $cores threads, at commit $(git rev-parse --short HEAD)"
if [ "$failed" -ne 0 ]; then
    echo "SIGN-OFF FAIL: $failed of ${#names[@]} steps failed"
    exit 1
fi
echo "SIGN-OFF DONE: every step passed or is listed in signoff/pending"
