#!/bin/bash
# The timing class script must read a whole sign-off run and stop on each broken copy of it.
set -u
source=$1
folder=$2

mkdir -p "$folder"
python3 tests/cases/bad_timing_outputs.py "$source" "$folder" || exit 1

passed=0
failed=0
expect() {
    local name=$1 out=$2 want=$3 message=$4
    python3 scripts/timing_classes.py "$out" > "$folder/$name.log" 2>&1
    local status=$?
    local error
    error=$(grep -m1 '^timing_classes: ERROR: ' "$folder/$name.log")
    if [ "$want" = pass ] && [ $status -eq 0 ] && [ -z "$error" ]; then
        echo "ok    $name: passes"; passed=$((passed + 1))
    elif [ "$want" = fail ] && [ $status -ne 0 ] && grep -qF -- "$message" <<< "$error"; then
        echo "ok    $name: fails with: ${error#timing_classes: ERROR: }"; passed=$((passed + 1))
    else
        echo "wrong $name: exit $status, see $folder/$name.log"; failed=$((failed + 1))
    fi
}

expect clean "$source" pass ""
expect missing_folder "$folder/missing_folder" fail "no such folder"
expect truncated "$folder/truncated" fail "no end row, so the file is cut short"
expect corrupted "$folder/corrupted" fail "is not a number"
expect missing_mode "$folder/missing_mode" fail "mode shift missing"
expect missing_corner "$folder/missing_corner" fail "mode capture lacks corner"
expect missing_file "$folder/missing_file" fail "missing hold.rpt"
expect empty_class "$folder/empty_class" fail "class 'SRAM read data' has no path"
expect stale_report "$folder/stale_report" fail "has no row in sta.tsv"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
