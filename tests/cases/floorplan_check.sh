#!/bin/bash
# The floorplan check must pass the placed design and fail each faulty copy of it.
set -u
placed=$1
start=$2
folder=$3
run=${CHECK_RUN:?}

mkdir -p "$folder"
python3 tests/cases/bad_floorplans.py "$placed" "$folder" "$start" || exit 1

passed=0
failed=0
expect() {
    local name=$1 def=$2 want=$3 pattern=$4 start_def=${5:-$start}
    CHECK_DEF=$def CHECK_START_DEF=$start_def $run scripts/check_floorplan.tcl > "$folder/$name.log" 2>&1
    local status=$?
    if [ "$want" = pass ] && [ $status -eq 0 ]; then
        echo "ok    $name: passes"; passed=$((passed + 1))
    elif [ "$want" = fail ] && [ $status -ne 0 ] && grep -q "^FAIL.*$pattern" "$folder/$name.log"; then
        echo "ok    $name: fails with: $(grep -m1 "^FAIL.*$pattern" "$folder/$name.log")"; passed=$((passed + 1))
    else
        echo "wrong $name: exit $status, see $folder/$name.log"; failed=$((failed + 1))
    fi
}

expect clean "$placed" pass ""
expect rotated_macro "$folder/rotated_macro.def" fail "orientation R270"
expect moved_pin "$folder/moved_pin.def" fail "dl_l1_i\[0\]"
expect filled_channel "$folder/filled_channel.def" fail "upper west channel holds"
expect wide_rows "$folder/wide_rows.def" fail "frozen"
expect old_die "$folder/old_die.def" fail "die 1858.86 x 1436.16 um, aspect 1.29"
expect thin_start "$placed" fail "starting utilization" "$folder/thin_start.def"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
