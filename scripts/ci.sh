#!/usr/bin/env bash
# Landing checks
set -u -o pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
open=0
failures=()
out=build/ci
mkdir -p "$out"

# Run one step and count it
# A step whose name is a key of signoff/pending is a listed miss: its failure is counted as open.
step() {
    local name=$1
    shift
    local listed
    listed=$(awk -v key="$name" '$1 == key { $1 = ""; print; exit }' signoff/pending)
    echo "== $name: $*"
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        if [ -n "$listed" ]; then
            failed=$((failed + 1))
            failures+=("$name")
            echo "   passed in $((SECONDS - start)) s, but signoff/pending still lists it: remove the row"
        else
            passed=$((passed + 1))
            echo "   passed in $((SECONDS - start)) s"
        fi
    elif [ -n "$listed" ]; then
        open=$((open + 1))
        echo "   open in $((SECONDS - start)) s, listed in signoff/pending:$listed"
        tail -n 5 "$out/$name.log" | sed 's/^/   | /'
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAILED in $((SECONDS - start)) s, last lines of $out/$name.log:"
        tail -n 25 "$out/$name.log" | sed 's/^/   | /'
    fi
}

# Judge a sign-off run by its verdict line
signoff_step() {
    local name=$1
    shift
    step "$name" bash -c 'signoff run "$@" | tee /dev/stderr | tail -n 1 | grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)"' _ "$@"
}

step tools bash scripts/check_tools.sh
step tool-versions make tools-check
step model-tests python3 -m pytest -q tests
step lock signoff lock
step reset-xcheck make reset-xcheck
signoff_step slice-function signoff/mre_slice.toml -j 8 --out build/signoff/mre_slice.function --only lock,design,bench,coverage,mutants
step egress-share bash tests/cases/egress_share.sh
step mask-layer-cases "${PYTHON_EXE:-python3}" tests/cases/mask_layers_cases.py
step egress-power-model-cases python3 tests/cases/egress_power_model_cases.py
step egress-power-model bash scripts/egress_power_model.sh
signoff_step top-function signoff/mre_top.toml -j 8 --out build/signoff/mre_top.function --only lock,design,bench,coverage,mutants
step slice-global-place make place-slice-global THREADS=4
step slice-equivalence make equiv-slice-global THREADS=4
signoff_step slice-early signoff/mre_slice.toml --out build/signoff/mre_slice.early --early build/mre_slice/global_place.def
step slice-floorplan make check-floorplan-slice
step slice-handoff make handoff-slice THREADS=8
step top-synthesis make top-synth THREADS=4
signoff_step top-early signoff/mre_top.toml --out build/signoff/mre_top.early --early build/mre_top/synth.v

# Column derivative: its slice through global placement and on to the hand-off that its top's synthesis reads, then
# the top placed, each level's early sign-off and floorplan check
step floorplan-cases python3 tests/cases/check_floorplan_cases.py
step column-slice-global-place make PRODUCT=column place-slice-global THREADS=4
step column-slice-equivalence make PRODUCT=column equiv-slice-global THREADS=4
signoff_step column-slice-early signoff/mre_col_slice.toml --out build/signoff/mre_col_slice.early \
    --early build/mre_col_slice/global_place.def
step column-slice-floorplan make PRODUCT=column check-floorplan-slice
step column-slice-handoff make PRODUCT=column handoff-slice THREADS=8
step column-top-synthesis make PRODUCT=column top-synth THREADS=4
step column-top-placement make PRODUCT=column place-top THREADS=4
step column-top-floorplan make PRODUCT=column check-floorplan-top
signoff_step column-top-early signoff/mre_col_top.toml --out build/signoff/mre_col_top.early \
    --early build/mre_col_top/9_detail_place.def

echo "ci: $open steps open, listed in signoff/pending"
echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
    exit 1
fi
