#!/bin/sh
# Register crossing bench with Icarus
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${CROSS_BUILD:-$root/build/tests/cross}
seeds="1 2 3 5 8 13 21 34 55 89"
apb_half=$root/rtl/top_cross_apb.sv
core_half=$root/rtl/top_cross_core.sv
replaced=""
defines=""

fail() {
  echo "cross: $1"
  echo "cross: FAIL"
  exit 1
}

usage() {
  echo "usage: $0 [--apb-half FILE] [--core-half FILE]"
  echo "cross: FAIL"
  exit 2
}

while [ $# -gt 0 ]; do
  case "$1" in
    --apb-half)
      [ $# -ge 2 ] || usage
      apb_half=$2
      replaced="$replaced apb"
      shift 2
      ;;
    --core-half)
      [ $# -ge 2 ] || usage
      core_half=$2
      replaced="$replaced core"
      shift 2
      ;;
    *) usage ;;
  esac
done
case "$apb_half" in
  /*) ;;
  *) apb_half=$(pwd)/$apb_half ;;
esac
case "$core_half" in
  /*) ;;
  *) core_half=$(pwd)/$core_half ;;
esac
[ -f "$apb_half" ] || fail "no APB half $apb_half"
[ -f "$core_half" ] || fail "no core half $core_half"
for tool in iverilog vvp; do
  command -v "$tool" > /dev/null 2>&1 || fail "no $tool on the path"
done
mkdir -p "$build" || fail "cannot make $build"
echo "cross: APB half $apb_half, core half $core_half, building in $build"

# Hold the rst_n bit of a replaced APB half only when rst_n enters u_sync as its top bit, since a replaced
# half may read rst_n through a reset synchronizer of its own instead
case "$replaced" in
  *apb*)
    if grep -q "async_in({core_async_rst_n," "$apb_half"; then
      echo "cross: the APB half feeds rst_n to the top bit of u_sync, so variant sync-hold stays in"
    else
      defines="-DCROSS_NO_SYNC_BIT"
      echo "cross: variant sync-hold left out (CROSS_NO_SYNC_BIT), since the APB half does not feed rst_n to the top bit of u_sync"
    fi
    ;;
esac

echo "cross: compiling"
start=$(date +%s)
sources="$root/rtl/fiord_pkg.sv $root/rtl/fiord_sync.sv $root/rtl/fiord_reset_sync.sv $root/rtl/top_reset.sv"
sources="$sources $root/rtl/top_apb_slave.sv $apb_half $core_half $root/tests/cross/tb_cross.sv"
if ! iverilog -g2012 -o "$build/cross.vvp" -s tb_cross $defines $sources > "$build/compile.log" 2>&1; then
  tail -30 "$build/compile.log"
  fail "the bench does not compile"
fi
echo "cross: compiled in $(( $(date +%s) - start )) s"

# Run the bench once (1: log name, then plusargs)
simulate() {
  log=$build/$1.log
  shift
  vvp -n "$build/cross.vvp" "$@" > "$log" 2>&1
}

# Break the design or the stand-in in each way a check is there to catch, since a check that passes them
# proves nothing. Each line names the fault, the mask of variants to run, the placements per cycle and the
# checks it must trip. A cleared result or a raw tag shows only when the fall lands well inside a cycle,
# which takes the drawn placements.
if [ -n "$replaced" ]; then
  echo "cross: fault cases skipped, since they force signals of the RTL's halves"
else
  start=$(date +%s)
  while read -r fault variants placements checks; do
    simulate "fault_$fault" +seed=1 +variants="$variants" +placements="$placements" +fault="$fault"
    if grep -q "^CROSS PASS" "$build/fault_$fault.log"; then
      fail "fault $fault passed, so the bench cannot see it"
    fi
    grep -q "^CROSS FAIL" "$build/fault_$fault.log" || fail "fault $fault ended without a result line"
    for check in $checks; do
      grep -q "^cross: check $check failed" "$build/fault_$fault.log" || fail "fault $fault failed without tripping the $check check"
    done
    echo "cross: fault $fault tripped $checks as it must"
  done <<EOF
blind 1 1 pslverr core-write
stuck_done 1 1 end
double_done 1 1 stray
late_release 1 1 first-edge
rdata 1 1 read-data read-kept
result_reset 1 16 read-kept
raw_tag 1 16 tag-stable
lost_write 1 1 write-lands
no_reset 1 1 reset-value
narrow_sweep 2 8 coverage
EOF
  echo "cross: fault cases rejected in $(( $(date +%s) - start )) s"
fi

# Sweep every seed, each with its own clock phase
failed=0
for seed in $seeds; do
  start=$(date +%s)
  echo "cross: simulating seed $seed"
  simulate "seed_$seed" +seed="$seed"
  cat "$build/seed_$seed.log"
  if grep -q "^CROSS PASS" "$build/seed_$seed.log"; then
    echo "cross: seed $seed passed in $(( $(date +%s) - start )) s"
  else
    echo "cross: seed $seed failed in $(( $(date +%s) - start )) s"
    failed=$(( failed + 1 ))
  fi
done

# Total the reads of each tag over all seeds
awk '/^cross: reads swept:/ { zero += $4; one += $8 }
     END { printf "cross: %d reads with tag 0 and %d with tag 1 over all seeds\n", zero, one }' \
  $(for seed in $seeds; do echo "$build/seed_$seed.log"; done)

if [ "$failed" -eq 0 ]; then
  echo "cross: PASS"
else
  echo "cross: $failed of $(echo $seeds | wc -w) seeds failed"
  echo "cross: FAIL"
  exit 1
fi
