#!/bin/sh
# Build and run the Schur unit bench
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${SCHUR_BUILD:-$root/build/tests/schur}
threads=${SCHUR_THREADS:-2}

# take the arithmetic units from rtl/, or from SCHUR_STANDIN when it is set
units=""
for unit in fiord_fma fiord_recip; do
  if [ -n "$SCHUR_STANDIN" ]; then
    echo "using stand-in $SCHUR_STANDIN/$unit.sv"
    units="$units $SCHUR_STANDIN/$unit.sv"
  elif [ -f "$root/rtl/$unit.sv" ]; then
    units="$units $root/rtl/$unit.sv"
  else
    echo "missing rtl/$unit.sv" >&2
    exit 1
  fi
done

echo "checking the program table against the schedule"
python3 "$root/scripts/schur_schedule.py" --check "$root/rtl/schur_program.sv"

echo "building in $build"
mkdir -p "$build"
verilator --binary --timing --assert -j "$threads" -Wno-fatal --unroll-count 4 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
  --top-module schur_tb -Mdir "$build" -y "$root/rtl" \
  "$root/rtl/fiord_pkg.sv" \
  "$root/models/ICGx1_ASAP7_75t_R.sv" \
  "$root/rtl/fiord_clock_gate.sv" \
  "$root/tests/schur/schur_golden_pkg.sv" \
  $units \
  "$root/rtl/schur_program.sv" \
  "$root/rtl/schur_store.sv" \
  "$root/rtl/schur_intake.sv" \
  "$root/rtl/schur_sequencer.sv" \
  "$root/rtl/top_schur.sv" \
  "$root/tests/schur/schur_tb.sv" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

echo "running"
"$build/Vschur_tb" | tee "$build/run.log"
grep -q "schur bench PASSED" "$build/run.log"
! grep -q "Assertion failed" "$build/run.log"
