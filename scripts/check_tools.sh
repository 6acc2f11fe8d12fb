#!/usr/bin/env bash
# Tool presence check
set -u
missing=0

# Look for every command that the checks run
for command in signoff verilator openroad python3 make; do
    if command -v "$command" > /dev/null; then
        echo "found $command: $(command -v "$command")"
    else
        echo "missing $command"
        missing=1
    fi
done

# Look for the kit
if [ -d "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef" ]; then
    echo "found the ASAP7 platform"
else
    echo "missing the ASAP7 platform"
    missing=1
fi
exit $missing
