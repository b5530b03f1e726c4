#!/bin/bash
# View correction test: a partition's timing view, written and corrected as the flow does
# (flow/scripts/view_corrections.tcl), must time each crossing of the flat hold case no kinder
# than flat timing at the fast corner. The uncorrected view is checked too, and it must be kinder,
# or the test could not tell the two apart.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${VIEW_TEST_OUT:-$root/build/tests/views}
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
libs="$lib_dir/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz $lib_dir/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib"
fail() { echo "views: FAIL $*"; exit 1; }

command -v sta >/dev/null || fail "no sta on the path"
for lib in $libs; do
    [ -r "$lib" ] || fail "cannot read $lib"
done
rm -rf "$out"
mkdir -p "$out"

session() {
    local task=$1 log=$2
    shift 2
    env VIEW_ROOT="$root" VIEW_LIBS="$libs" VIEW_OUT="$out" VIEW_TASK="$task" "$@" \
        sta -no_splash -exit "$root/tests/views/session.tcl" > "$out/$log.log" 2>&1 \
        || fail "the $log session failed (see $out/$log.log)"
    grep -E "^Error" "$out/$log.log" && fail "the $log session reported an error"
    return 0
}

session write write
grep "^views: corrected" "$out/write.log" || fail "the view was not corrected"
session flat flat
session view corrected VIEW_LIB="$out/corrected.lib"
session view uncorrected VIEW_LIB="$out/uncorrected.lib"

# {crossing slack} of a session
slack() {
    local value
    value=$(awk -v name="$2" '$1 == "crossing" && $2 == name { print $3 }' "$out/$1.log")
    [ -n "$value" ] || fail "no $2 crossing slack in $out/$1.log"
    echo "$value"
}

status=0
kinder=""
for crossing in into out; do
    flat=$(slack flat $crossing)
    corrected=$(slack corrected $crossing)
    uncorrected=$(slack uncorrected $crossing)
    echo "views: $crossing: flat $flat ps, corrected view $corrected ps, uncorrected view $uncorrected ps"
    # A view may be up to 0.5 ps kinder than flat timing, for rounding
    if awk -v v="$corrected" -v f="$flat" 'BEGIN { exit !(v > f + 0.5) }'; then
        echo "views: FAIL the corrected view times the $crossing crossing kinder than flat timing"
        status=1
    fi
    if awk -v v="$uncorrected" -v f="$flat" 'BEGIN { exit !(v > f + 0.5) }'; then
        kinder="$kinder $crossing"
    fi
done
[ -n "${kinder:-}" ] || { echo "views: FAIL the uncorrected view is no kinder than flat timing, so this case cannot tell a correction"; status=1; }
[ $status -eq 0 ] && echo "views: PASS (the uncorrected view is kinder at:${kinder})"
exit $status
