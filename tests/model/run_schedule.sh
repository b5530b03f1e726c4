#!/bin/sh
# Step cycle counts from the schedule model
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/model/schedule}
mkdir -p "$build"

echo "schedule: building in $build"
verilator --binary -j 1 --Mdir "$build" --top-module schedule_main -Wno-fatal \
  "$root/rtl/fiord_pkg.sv" "$root/tb/fiord_schedule_pkg.sv" "$root/tests/model/schedule_main.sv" \
  > "$build/verilator.log" 2>&1 || { cat "$build/verilator.log"; exit 1; }

echo "schedule: running"
"$build/Vschedule_main"
