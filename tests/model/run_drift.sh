#!/bin/sh
# Drift of the binary32 update over a long run of switch events
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/model/drift}
mkdir -p "$build"

echo "drift: building in $build"
verilator --binary -j 1 -O3 --Mdir "$build" --top-module drift_check -Wno-fatal \
  "$root/rtl/fiord_pkg.sv" "$root/tb/fiord_model_pkg.sv" "$root/tests/model/drift_check.sv" \
  > "$build/verilator.log" 2>&1 || { cat "$build/verilator.log"; exit 1; }

echo "drift: running"
"$build/Vdrift_check" "$@"
