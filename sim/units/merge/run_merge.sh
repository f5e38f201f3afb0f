#!/bin/sh
# ============================================================================
# run_merge.sh
# One merge testbench run by case name
# ============================================================================

# Usage: run_merge.sh BUILD_DIR CASE[:WRONG]
# With WRONG the run is given a deliberately wrong expectation and passes
# only if the testbench reports a failure.
set -u
out=$1
item=$2
name=${item%%:*}
wrong=
[ "$item" != "$name" ] && wrong=${item#*:}

case_dir=$out/cases/${name%_wrap}
[ -f "$case_dir/plusargs" ] || { echo "FAIL tb_merge $name: no stimulus in $case_dir"; exit 1; }
extra=
[ "$name" != "${name%_wrap}" ] && extra=+written_start=65100

if [ -z "$wrong" ]; then
    log=$out/$name.log
    timeout 900 "$out/obj/tb_merge" +case="$name" +stimulus="$case_dir/stimulus.txt" \
        $(cat "$case_dir/plusargs") $extra > "$log" 2>&1
    grep -E "^(PASS|FAIL)" "$log" | tail -n 1
    grep -q "^PASS tb_merge $name:" "$log" || { grep -q "^FAIL" "$log" || echo "FAIL $name: no result, see $log"; exit 1; }
else
    log=$out/${name}_wrong_$wrong.log
    timeout 900 "$out/obj/tb_merge" +case="$name" +stimulus="$case_dir/stimulus.txt" \
        $(cat "$case_dir/plusargs") $extra +wrong="$wrong" > "$log" 2>&1
    if grep -q "^FAIL tb_merge $name:" "$log"; then
        echo "wrong expectation $wrong in $name failed as it must"
    else
        echo "FAIL tb_merge $name: wrong expectation $wrong was not caught, see $log"
        exit 1
    fi
fi
