#!/bin/sh
# Build and run the partition unit bench with Verilator
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD_DIR:-$root/build/tests/subnet}
units=${UNITS_DIR:-$root/rtl}
mkdir -p "$build"
echo "building the bench in $build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_subnet -Mdir "$build" -o tb_subnet \
  "$root/rtl/fiord_pkg.sv" "$root/rtl/subnet_pkg.sv" "$here/subnet_ref_pkg.sv" \
  "$root/models/fakeram7_128x64.sv" "$root/models/ICGx1_ASAP7_75t_R.sv" \
  "$root/rtl/fiord_sram.sv" "$root/rtl/fiord_clock_gate.sv" \
  "$units"/fiord_fma*.sv "$units/fiord_recip.sv" \
  $(ls "$root"/rtl/subnet_*.sv | grep -v subnet_pkg) "$root/rtl/fiord_subnet.sv" "$here/tb_subnet.sv" > "$build/build.log" 2>&1 \
  || { cat "$build/build.log"; exit 1; }
echo "running the bench"
"$build/tb_subnet" | tee "$build/run.log"
grep -q '^PASS' "$build/run.log"
