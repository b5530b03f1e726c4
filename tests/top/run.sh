#!/bin/sh
# Build and run the top unit bench with Verilator
#
# STANDIN=dir uses behavioural partition and Schur models from dir and checks output data.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-/var/cache/fiord/work/top/bench}
jobs=${JOBS:-2}
mkdir -p "$build"

if [ -n "$STANDIN" ]; then
  units="$STANDIN/fiord_subnet.sv $STANDIN/top_schur.sv"
  options="-DSTANDIN"
  plusargs="+check_data"
  echo "run: stand-in partition and Schur unit from $STANDIN"
else
  units=$(ls "$root"/rtl/*_pkg.sv | grep -v fiord_pkg.sv || true)
  units="$units $(ls "$root"/rtl/*.sv | grep -v -e _pkg.sv -e fiord_slv.sv -e '/top_' || true)"
  units="$units $root/rtl/top_schur.sv $root/models/fakeram7_128x64.sv $root/models/ICGx1_ASAP7_75t_R.sv"
  options=""
  plusargs=""
  echo "run: partition and Schur unit from rtl/"
fi

sources="$root/rtl/fiord_pkg.sv $root/rtl/fiord_sync.sv $root/rtl/fiord_reset_sync.sv"
for file in "$root"/rtl/top_*.sv; do
  case "$file" in
    */top_schur.sv|*/top_schur_*.sv) ;;
    *) sources="$sources $file" ;;
  esac
done
sources="$sources $root/rtl/fiord_slv.sv"

echo "run: building in $build"
verilator --binary --timing --assert -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_top -Mdir "$build/obj" $options \
  $sources $units "$root/tests/top/tb_top.sv" > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  echo "run: build failed"
  exit 1
}

echo "run: simulating"
"$build/obj/Vtb_top" $plusargs | tee "$build/sim.log"
if grep -q "^TB PASS" "$build/sim.log" && ! grep -q "ERROR" "$build/sim.log"; then
  echo "run: PASS"
else
  echo "run: FAIL"
  exit 1
fi
