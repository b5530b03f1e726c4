#!/bin/sh
# Build and run the top unit bench with Verilator
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/tests/top}
jobs=${JOBS:-2}
mkdir -p "$build"

# Read the packages first, then the rest of the RTL and the macro models
sources="$root/rtl/fiord_pkg.sv $(ls "$root"/rtl/*_pkg.sv | grep -v '/fiord_pkg.sv')"
sources="$sources $(ls "$root"/rtl/*.sv | grep -v '_pkg.sv')"
sources="$sources $root/models/fakeram7_128x64.sv $root/models/ICGx1_ASAP7_75t_R.sv"

echo "run: building in $build"
verilator --binary --timing --assert -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_top -Mdir "$build/obj" \
  $sources "$root/tests/top/tb_top.sv" > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  echo "run: build failed"
  exit 1
}

echo "run: simulating"
"$build/obj/Vtb_top" | tee "$build/sim.log"
if grep -q "^TB PASS" "$build/sim.log" && ! grep -q "ERROR" "$build/sim.log"; then
  echo "run: PASS"
else
  echo "run: FAIL"
  exit 1
fi
