#!/bin/sh
# Register crossing bench with Icarus
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${CROSS_BUILD:-$root/build/tests/cross}
seeds="1 2 3 5 8 13 21 34 55 89"
apb_half=$root/rtl/top_cross_apb.sv
replaced=""
defines=""

fail() {
  echo "cross: $1"
  echo "cross: FAIL"
  exit 1
}

usage() {
  echo "usage: $0 [--apb-half FILE]"
  echo "cross: FAIL"
  exit 2
}

while [ $# -gt 0 ]; do
  case "$1" in
    --apb-half)
      [ $# -ge 2 ] || usage
      apb_half=$2
      replaced=1
      shift 2
      ;;
    *) usage ;;
  esac
done
case "$apb_half" in
  /*) ;;
  *) apb_half=$(pwd)/$apb_half ;;
esac
[ -f "$apb_half" ] || fail "no APB half $apb_half"
for tool in iverilog vvp; do
  command -v "$tool" > /dev/null 2>&1 || fail "no $tool on the path"
done
mkdir -p "$build" || fail "cannot make $build"
echo "cross: APB half $apb_half, building in $build"

# A replaced APB half need not read rst_n through the RTL's synchronizer, so leave out the variant that holds its bit
if [ -n "$replaced" ]; then
  defines="-DCROSS_NO_SYNC_BIT"
  echo "cross: variant sync-hold left out (CROSS_NO_SYNC_BIT), since a replaced APB half need not have the rst_n bit of u_sync.stage_1"
fi

echo "cross: compiling"
start=$(date +%s)
sources="$root/rtl/fiord_pkg.sv $root/rtl/fiord_sync.sv $root/rtl/fiord_reset_sync.sv $root/rtl/top_reset.sv"
sources="$sources $root/rtl/top_apb_slave.sv $apb_half $root/rtl/top_cross_core.sv $root/tests/cross/tb_cross.sv"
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
# proves nothing. Each line names the fault, the mask of variants to run and the checks it must trip.
if [ -n "$replaced" ]; then
  echo "cross: fault cases skipped, since they force signals of the RTL's APB half"
else
  start=$(date +%s)
  while read -r fault variants checks; do
    simulate "fault_$fault" +seed=1 +variants="$variants" +placements=1 +fault="$fault"
    if grep -q "^CROSS PASS" "$build/fault_$fault.log"; then
      fail "fault $fault passed, so the bench cannot see it"
    fi
    grep -q "^CROSS FAIL" "$build/fault_$fault.log" || fail "fault $fault ended without a result line"
    for check in $checks; do
      grep -q "^cross: check $check failed" "$build/fault_$fault.log" || fail "fault $fault failed without tripping the $check check"
    done
    echo "cross: fault $fault tripped $checks as it must"
  done <<EOF
blind 1 pslverr core-write
stuck_done 1 end
double_done 1 stray
late_release 1 first-edge
rdata 1 read-data
lost_write 1 write-lands
no_reset 1 reset-value
narrow_sweep 2 coverage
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

if [ "$failed" -eq 0 ]; then
  echo "cross: PASS"
else
  echo "cross: $failed of $(echo $seeds | wc -w) seeds failed"
  echo "cross: FAIL"
  exit 1
fi
