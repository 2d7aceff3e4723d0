#!/bin/sh
# Show that the saturation proofs refuse faulty units.
# Usage: fault_test.sh FAULTS_TSV RTL_DIR WORK_DIR
# Each line of FAULTS_TSV names a unit, a text that must occur once in it, and the text that replaces it. The proofs
# run on a copy with that one change, and each must fail.
set -u
here=$(dirname "$0")
faults=$1
rtl=$2
work=$3
index=0
tab=$(printf '\t')
while IFS="$tab" read -r unit good bad; do
    case "$unit" in ''|'#'*) continue ;; esac
    index=$((index + 1))
    dir=$work/fault_$index
    rm -rf "$dir"
    mkdir -p "$dir/rtl"
    cp "$rtl/wis_sync.sv" "$rtl/wis_pattern_regs.sv" "$rtl/rx_pattern_checker.sv" "$dir/rtl/" || exit 1
    GOOD="$good" BAD="$bad" python3 - "$dir/rtl/$unit.sv" <<'PY' || exit 1
import os, sys
path = sys.argv[1]
text = open(path).read()
good = os.environ["GOOD"]
if text.count(good) != 1:
    sys.exit("fault_test: '%s' occurs %d times in %s" % (good, text.count(good), path))
open(path, "w").write(text.replace(good, os.environ["BAD"]))
PY
    if "$here/prove_units.sh" "$dir/rtl" "$dir/proof" > "$dir/result.log" 2>&1; then
        echo "test-pattern-saturation-test: FAIL, fault $index ($unit: $bad) passed the proofs"
        exit 1
    fi
    failed=$(grep -h -o 'failed assertion [^ ]*' "$dir/proof/$unit.log" | head -n 1)
    if [ -z "$failed" ]; then
        echo "test-pattern-saturation-test: FAIL, fault $index ($unit: $bad) stopped the proof without a failed property"
        exit 1
    fi
    echo "fault $index ($unit: $bad): $failed"
done < "$faults"
if [ "$index" = 0 ]; then
    echo "test-pattern-saturation-test: FAIL, no fault read from $faults"
    exit 1
fi
echo "test-pattern-saturation-test: PASS, each of $index faults was refused"
