#!/bin/bash
# Hand-off views
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export TMPDIR=${TMPDIR:-/tmp}
threads=${THREADS:-4}
variant=${VARIANT:-main}

if [ $# -eq 0 ]; then
    echo "usage: THREADS=N scripts/handoff.sh fiord_subnet|fiord_slv ..."
    exit 2
fi

fail() {
    echo "handoff: FAIL $*"
    exit 1
}

# Run one OpenROAD session in the flow's settings of the level (1: level, 2: session name, 3: script,
# then the session's variables)
session() {
    local level=$1 name=$2 script=$3
    shift 3
    local log=$root/build/handoff/logs/$level/$name.log
    local start=$(date +%s)
    echo "handoff: $level $name"
    if ! env "$@" make --no-print-directory -f "$FLOW_HOME/Makefile" WORK_HOME="$root/build/orfs" \
            FLOW_VARIANT="$variant" NUM_CORES="$threads" DESIGN_CONFIG="$root/flow/$level/config.mk" \
            run RUN_SCRIPT="$script" RUN_LOG_NAME_STEM="handoff_$name" > "$log" 2>&1; then
        tail -20 "$log"
        fail "$level $name, see $log"
    fi
    grep -E "^(handoff|views): |^worst slack" "$log" | sed 's/^/    /' || true
    echo "handoff: $level $name done in $(( $(date +%s) - start )) s"
}

for level in "$@"; do
    case $level in
        fiord_subnet|fiord_slv) ;;
        *) fail "unknown level $level" ;;
    esac
    final=$root/build/$level/final
    out=$root/build/handoff/$level
    work=$root/build/handoff/logs/$level
    writer=$root/flow/scripts/write_handoff.tcl
    func_sdc=$root/constraints/$level.func.sdc
    shift_sdc=$root/constraints/$level.shift.sdc
    echo "handoff: $level from $final on $threads threads"

    # Check every input before the first session
    for file in "$final/6_final.odb" "$final/6_final.spef" "$final/6_final.gds" "$func_sdc" "$shift_sdc" \
            "$root/flow/$level/config.mk" "$writer" "$root/flow/scripts/write_views.tcl" \
            "$root/flow/scripts/view_corrections.tcl"; do
        [ -s "$file" ] || fail "$level: $file is missing or empty"
    done

    # Start from empty folders, so that nothing stale is handed off
    rm -rf "$out" "$work"
    mkdir -p "$out" "$work"

    # Copy the layout and the extraction
    cp "$final/6_final.gds" "$out/$level.gds"
    cp "$final/6_final.spef" "$out/$level.spef"
    echo "handoff: $level copied the GDS and the SPEF"

    # Write the abstract and both netlists
    session "$level" layout "$writer" HANDOFF_TASK=layout HANDOFF_ODB="$final/6_final.odb" HANDOFF_OUT="$out"

    # Write each corner's timing model, one corner a session
    for corner in slow fast; do
        session "$level" "views_$corner" "$root/flow/scripts/write_views.tcl" \
            FIORD_VIEW_ODB="$final/6_final.odb" FIORD_VIEW_SPEF="$final/6_final.spef" FIORD_VIEW_CORNER=$corner \
            FIORD_VIEW_SDC="$func_sdc" FIORD_VIEW_OUT="$work" FIORD_VIEW_LEF=0
        grep -q "^views: wrote" "$work/views_$corner.log" || fail "$level: the $corner view was not written"
        cp "$work/${level}_$corner.lib" "$out/"
    done

    # Write each mode's constraints, then read them alone in a fresh session and compare the slacks
    for mode in func shift; do
        sdc=$root/constraints/$level.$mode.sdc
        session "$level" "constraints_$mode" "$writer" HANDOFF_TASK=constraints HANDOFF_MODE=$mode \
            HANDOFF_ODB="$final/6_final.odb" HANDOFF_SPEF="$final/6_final.spef" HANDOFF_SDC="$sdc" HANDOFF_OUT="$out"
        session "$level" "readback_$mode" "$writer" HANDOFF_TASK=readback HANDOFF_MODE=$mode \
            HANDOFF_ODB="$final/6_final.odb" HANDOFF_SPEF="$final/6_final.spef" \
            HANDOFF_SDC="$out/${level}_$mode.sdc" HANDOFF_OUT="$work"
        written=$(grep -h "^handoff: $mode constraints worst" "$work/constraints_$mode.log" | sed 's/.* constraints //')
        read=$(grep -h "^handoff: $mode readback worst" "$work/readback_$mode.log" | sed 's/.* readback //')
        [ -n "$written" ] && [ "$written" = "$read" ] \
            || fail "$level $mode: the written constraints give '$read', the working ones '$written'"
        echo "handoff: $level $mode constraints stand alone ($read)"
    done

    # Cells and area by unit, for the specification's table
    session "$level" unit_area "$root/scripts/unit_area.tcl" UNIT_ODB="$final/6_final.odb" UNIT_OUT="$out/${level}_units.txt"
    sed 's/^/    /' "$out/${level}_units.txt"

    # List what is handed off
    for file in "$level.gds" "$level.lef" "${level}_slow.lib" "${level}_fast.lib" "$level.v" "${level}_physical.v" \
            "$level.spef" "${level}_func.sdc" "${level}_shift.sdc" "${level}_units.txt"; do
        [ -s "$out/$file" ] || fail "$level: $file was not written"
        printf "handoff: %-28s %12d bytes\n" "$file" "$(stat -c %s "$out/$file")"
    done
    echo "handoff: $level done in $out"
done
