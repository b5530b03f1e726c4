#!/bin/bash
# Flat timing runner
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
top_dir=$root/build/signoff/fiord_slv
partition_dir=$root/build/signoff/fiord_subnet
out=$root/build/flat_timing
modes="func shift"
corners="slow fast"
copies=8
jobs=4
development=0
top_netlist=""
partition_netlist=""
top_spef=""
partition_spef=""
func_sdc=$root/constraints/fiord_slv.func.sdc
shift_sdc=$root/constraints/fiord_slv.shift.sdc

usage() {
    cat <<EOF
usage: scripts/flat_timing.sh [options]
  --top DIR                signoff output folder of fiord_slv (default build/signoff/fiord_slv)
  --partition DIR          signoff output folder of fiord_subnet (default build/signoff/fiord_subnet)
  --top-netlist FILE       instead of DIR/layout/final.v of the top
  --partition-netlist FILE instead of DIR/layout/final.v of the partition
  --top-spef FILE          one SPEF of the top for every corner, instead of DIR/parasitics/CORNER.spef
  --partition-spef FILE    the same for the partition
  --func-sdc FILE          constraints of mode func (default constraints/fiord_slv.func.sdc)
  --shift-sdc FILE         constraints of mode shift (default constraints/fiord_slv.shift.sdc)
  --modes "LIST"           default "func shift"
  --corners "LIST"         slow, fast or both (default both)
  --copies N               partition instances the top must hold (default 8)
  --jobs N                 runs side by side, one thread each (default 4)
  --out DIR                report folder (default build/flat_timing)
  --development            allow missing parasitics and leave clock ports undriven; never a sign-off result
EOF
    exit 2
}

# Read the options
while [ $# -gt 0 ]; do
    case $1 in
        --top) top_dir=$2; shift ;;
        --partition) partition_dir=$2; shift ;;
        --top-netlist) top_netlist=$2; shift ;;
        --partition-netlist) partition_netlist=$2; shift ;;
        --top-spef) top_spef=$2; shift ;;
        --partition-spef) partition_spef=$2; shift ;;
        --func-sdc) func_sdc=$2; shift ;;
        --shift-sdc) shift_sdc=$2; shift ;;
        --modes) modes=$2; shift ;;
        --corners) corners=$2; shift ;;
        --copies) copies=$2; shift ;;
        --jobs) jobs=$2; shift ;;
        --out) out=$2; shift ;;
        --development) development=1 ;;
        *) usage ;;
    esac
    shift
done
top_netlist=${top_netlist:-$top_dir/layout/final.v}
partition_netlist=${partition_netlist:-$partition_dir/layout/final.v}
mkdir -p "$out"
out=$(cd "$out" && pwd)
failed=0

# Check the netlists before any run starts
for file in "$top_netlist" "$partition_netlist"; do
    if [ ! -r "$file" ]; then
        echo "flat: FAIL cannot read $file"
        failed=1
    fi
done

# Take each corner's cell Liberty from the flow settings, so both use one list
liberty_list() {
    make --no-print-directory -C "$root" -f flow/asap7.mk -f - flat_print <<'EOF'
flat_print:
	@echo $(FIORD_CELL_LIBS)
	@echo $(FIORD_CELL_LIBS_FF)
EOF
}
lists=$(liberty_list) || { echo "flat: FAIL cannot read the Liberty lists of flow/asap7.mk"; exit 1; }
slow_libs=$(sed -n 1p <<<"$lists")
fast_libs=$(sed -n 2p <<<"$lists")
sram_lib=$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib

# Mend the clock gates' Liberty. A gate held open by SE has a falling-only arc whose condition
# disables the default arc, so shift mode would pass no clock edge through it.
mkdir -p "$out/liberty"
mend() {
    local list="" lib copy
    for lib in "$@"; do
        if [ ! -r "$lib" ]; then
            echo "flat: FAIL cannot read $lib" >&2
            return 1
        fi
        case $lib in
            *_SEQ_*)
                copy=$out/liberty/$(basename "$lib")
                perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$1/g' "$lib" > "$copy" || return 1
                list="$list $copy" ;;
            *) list="$list $lib" ;;
        esac
    done
    echo "$list"
}
slow_libs=$(mend $slow_libs "$sram_lib") || failed=1
fast_libs=$(mend $fast_libs "$sram_lib") || failed=1
if [ $failed -ne 0 ]; then
    exit 1
fi

# Give a SPEF that names the flat netlist's cells. A flat layout's names hold slashes, so a SPEF that
# also keeps / as its divider is copied with | instead, or the reader would look for modules there.
spef_view() {
    local file=$1 header copy
    header=$(sed '/^\*D_NET/q' "$file" 2>/dev/null)
    if ! grep -q '^\*DIVIDER /' <<<"$header" || ! grep -qE '^\*[0-9]+ [^ ]*[^\\ ]/' <<<"$header"; then
        echo "$file"
        return
    fi
    copy=$out/parasitics/$(echo "$file" | md5sum | cut -c1-8).$(basename "$file")
    mkdir -p "$out/parasitics"
    if [ ! "$copy" -nt "$file" ]; then
        sed '0,/^\*DIVIDER \//s//*DIVIDER |/' "$file" > "$copy"
    fi
    echo "$copy"
}

# Check a finished run
finish() {
    local key=$1 status seconds kilobytes
    wait "${pids[$key]}"
    status=$?
    if [ $status -ne 0 ]; then
        echo "flat: FAIL $key ended with status $status: $(grep -h -m1 'FAIL\|Error\|signal' "$out/$key/sta.log" "$out/$key/usage")"
        failed=1
    elif ! grep -q "^flat: finished" "$out/$key/sta.log" || [ ! -s "$out/$key/summary.tsv" ]; then
        echo "flat: FAIL $key wrote no figures"
        failed=1
    else
        read -r seconds kilobytes < "$out/$key/usage"
        echo "flat: $key done in ${seconds%.*} s"
    fi
}

# Start no more runs side by side than the available memory holds, counting 10 bytes a run for each byte
# of parasitics read and 1 GB more (T31 peaked at 13.1 GB on 1.28 GB), since the kernel kills a run that
# outgrows it
spef_bytes=0
for spef_name in SS FF; do
    bytes=$(stat -L -c %s "${top_spef:-$top_dir/parasitics/$spef_name.spef}" 2>/dev/null || echo 0)
    part=$(stat -L -c %s "${partition_spef:-$partition_dir/parasitics/$spef_name.spef}" 2>/dev/null || echo 0)
    bytes=$((bytes + copies * part))
    [ $bytes -gt $spef_bytes ] && spef_bytes=$bytes
done
need_kb=$((spef_bytes * 10 / 1024 + 1048576))
available_kb=$(awk '/^MemAvailable:/ { print $2 }' /proc/meminfo)
fit=$((available_kb / need_kb))
[ $fit -lt 1 ] && fit=1
if [ "$jobs" -gt $fit ]; then
    echo "flat: $(((available_kb + 524288) / 1048576)) GB available and about $(((need_kb + 524288) / 1048576)) GB a run, so $fit side by side, not $jobs"
    jobs=$fit
fi

# Start the modes and corners side by side, one thread each, at most jobs at a time
declare -A pids
running=()
for mode in $modes; do
    sdc_var=${mode}_sdc
    sdc=${!sdc_var:-}
    for corner in $corners; do
        case $corner in
            slow) libs=$slow_libs; spef_name=SS ;;
            fast) libs=$fast_libs; spef_name=FF ;;
            *) echo "flat: FAIL corner $corner is neither slow nor fast"; exit 1 ;;
        esac
        run=$out/$mode.$corner
        mkdir -p "$run"
        rm -f "$run/summary.tsv" "$run/report.txt" "$run/usage"
        top_file=$(spef_view "${top_spef:-$top_dir/parasitics/$spef_name.spef}")
        partition_file=$(spef_view "${partition_spef:-$partition_dir/parasitics/$spef_name.spef}")
        echo "flat: starting $mode $corner, log $run/sta.log"
        (
            export FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_LIBERTY="$libs" FLAT_SDC="$sdc" FLAT_OUT=$run
            export FLAT_TOP_NETLIST=$top_netlist FLAT_PARTITION_NETLIST=$partition_netlist
            export FLAT_TOP_SPEF=$top_file FLAT_PARTITION_SPEF=$partition_file
            export FLAT_DEVELOPMENT=$development FLAT_COPIES=$copies
            /usr/bin/time -o "$run/usage" -f "%e %M" sta -no_init -exit "$root/scripts/flat_timing.tcl" > "$run/sta.log" 2>&1
        ) &
        pids[$mode.$corner]=$!
        running+=("$mode.$corner")
        if [ ${#running[@]} -ge "$jobs" ]; then
            for key in "${running[@]}"; do
                finish "$key"
            done
            running=()
        fi
    done
done

# Wait for the last runs
for key in "${running[@]}"; do
    finish "$key"
done

# Write the short report
report=$out/report.txt
{
    echo "Flat timing of fiord_slv"
    echo
    echo "Partition netlist: $partition_netlist"
    echo "Top netlist: $top_netlist"
    for mode in $modes; do
        for corner in $corners; do
            grep -h "parasitics:" "$out/$mode.$corner/report.txt" 2>/dev/null | sed "s/^/$mode $corner, /"
        done
    done
    if [ $development -eq 1 ]; then
        echo "This is a development run and gives no sign-off figure."
    fi
    echo
    printf "%-6s %-5s %-6s %-10s %12s %14s %10s\n" mode corner check class "worst (ps)" "TNS (ps)" violating
    for mode in $modes; do
        for corner in $corners; do
            [ -s "$out/$mode.$corner/summary.tsv" ] || continue
            while IFS=$'\t' read -r m c check class wns tns count; do
                printf "%-6s %-5s %-6s %-10s %12s %14s %10s\n" "$m" "$c" "$check" "$class" "$wns" "$tns" "$count"
            done < "$out/$mode.$corner/summary.tsv"
        done
    done
    echo
    printf "%-6s %-5s %10s %12s\n" mode corner "time (s)" "memory (GB)"
    for mode in $modes; do
        for corner in $corners; do
            seconds=none
            memory=none
            if [ -s "$out/$mode.$corner/usage" ] && read -r seconds kilobytes < <(tail -1 "$out/$mode.$corner/usage"); then
                memory=$(awk -v kb="$kilobytes" 'BEGIN { printf "%.1f", kb / 1048576 }')
                seconds=${seconds%.*}
            fi
            printf "%-6s %-5s %10s %12s\n" "$mode" "$corner" "$seconds" "$memory"
        done
    done
} > "$report"
cat "$report"

# Fail on any negative slack
violations=$(for mode in $modes; do for corner in $corners; do cat "$out/$mode.$corner/summary.tsv" 2>/dev/null; done; done | awk -F'\t' '$4 == "all" && ($5 < 0 || $7 > 0)' | wc -l)
if [ "$violations" -gt 0 ]; then
    echo "flat: FAIL $violations checks violate over the runs"
    failed=1
fi
if [ $failed -ne 0 ]; then
    echo "flat: FAIL, see $report"
    exit 1
fi
if [ $development -eq 1 ]; then
    echo "flat: no violation in a development run, which is no sign-off"
    exit 1
fi
echo "flat: PASS"
