#!/bin/bash
# Clock slew at the partitions' clock pins of the routed top, at the slow, typical and fast corners,
# against the budget that the partition's timing views are corrected for. Fails when a pin is over
# the budget, or when anything it needs is missing.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
top_dir=$root/build/signoff/fiord_slv
views=$root/build/fiord_subnet/views
budgets=$root/flow/scripts/view_corrections.tcl
out=$root/build/clock_pin_slew
copies=8
corners="slow typical fast"

usage() {
    cat <<EOF
usage: scripts/clock_pin_slew.sh [options]
  --top DIR        sign-off output folder of fiord_slv with layout/final.v and parasitics/{SS,TT,FF}.spef
                   (default build/signoff/fiord_slv)
  --views DIR      the partition's Liberty views (default build/fiord_subnet/views)
  --budgets FILE   the file that sets fiord_view_clock_slew (default flow/scripts/view_corrections.tcl)
  --corners "LIST" default "slow typical fast"
  --copies N       partition instances the top must hold (default 8)
  --out DIR        log folder (default build/clock_pin_slew)
EOF
    exit 2
}
while [ $# -gt 0 ]; do
    case $1 in
        --top) top_dir=$2; shift ;;
        --views) views=$2; shift ;;
        --budgets) budgets=$2; shift ;;
        --corners) corners=$2; shift ;;
        --copies) copies=$2; shift ;;
        --out) out=$2; shift ;;
        *) usage ;;
    esac
    shift
done
mkdir -p "$out"

lists=$(make --no-print-directory -C "$root" -f flow/asap7.mk -f - print_lists <<'EOF'
print_lists:
	@echo $(FIORD_CELL_LIBS)
	@echo $(FIORD_CELL_LIBS_TT)
	@echo $(FIORD_CELL_LIBS_FF)
EOF
) || { echo "clock-pin slew: FAIL cannot read the Liberty lists of flow/asap7.mk"; exit 1; }
sram_lib=$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib

failed=0
for corner in $corners; do
    case $corner in
        slow) libs=$(sed -n 1p <<<"$lists"); spef=SS ;;
        typical) libs=$(sed -n 2p <<<"$lists"); spef=TT ;;
        fast) libs=$(sed -n 3p <<<"$lists"); spef=FF ;;
        *) echo "clock-pin slew: FAIL corner $corner is not slow, typical or fast"; exit 1 ;;
    esac
    missing=0
    for file in $libs "$sram_lib" "$views/fiord_subnet_$corner.lib" "$top_dir/layout/final.v" \
                "$top_dir/parasitics/$spef.spef" "$budgets"; do
        if [ ! -r "$file" ]; then
            echo "clock-pin slew: FAIL $corner: cannot read $file"
            missing=1
        fi
    done
    if [ $missing -ne 0 ]; then
        failed=1
        continue
    fi
    CPS_CORNER=$corner CPS_LIBERTY="$libs $sram_lib" CPS_VIEW=$views/fiord_subnet_$corner.lib \
    CPS_NETLIST=$top_dir/layout/final.v CPS_SPEF=$top_dir/parasitics/$spef.spef CPS_BUDGETS=$budgets \
    CPS_COPIES=$copies \
        sta -no_init -exit "$root/scripts/clock_pin_slew.tcl" > "$out/$corner.log" 2>&1
    status=$?
    grep "^clock-pin slew:" "$out/$corner.log"
    if [ $status -ne 0 ] || ! grep -q "^clock-pin slew: PASS $corner" "$out/$corner.log"; then
        grep -m3 -i "error" "$out/$corner.log"
        echo "clock-pin slew: FAIL at $corner (status $status), see $out/$corner.log"
        failed=1
    fi
done
if [ $failed -ne 0 ]; then
    echo "clock-pin slew: FAIL"
    exit 1
fi
echo "clock-pin slew: PASS"
