#!/bin/sh
# Four-state reset simulation with Icarus
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/tests/xsim}
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
level=$1

usage() {
  echo "usage: $0 rtl"
  echo "       $0 gate TOP_NETLIST PARTITION_NETLIST"
  exit 2
}

# Compile one bench (1: name, then iverilog arguments)
compile() {
  name=$1
  shift
  echo "xsim: compiling $name"
  start=$(date +%s)
  if ! iverilog -g2012 -o "$build/$name.vvp" -s xsim_tb "$@" > "$build/$name.compile.log" 2>&1; then
    grep -v "sorry: constant selects" "$build/$name.compile.log" | tail -30
    echo "xsim: $name does not compile"
    exit 1
  fi
  echo "xsim: $name compiled in $(( $(date +%s) - start )) s"
}

# Run one bench and keep its log (1: name)
simulate() {
  echo "xsim: simulating $1"
  start=$(date +%s)
  vvp -n "$build/$1.vvp" > "$build/$1.sim.log" 2>&1 || true
  cat "$build/$1.sim.log"
  echo "xsim: $1 simulated in $(( $(date +%s) - start )) s"
}

case "$level" in
  rtl) [ $# -eq 1 ] || usage ;;
  gate) [ $# -eq 3 ] || usage ;;
  *) usage ;;
esac
mkdir -p "$build"
echo "xsim: level $level, building in $build"

# Run the unreset-ready case first, since a checker that passes it proves nothing
compile case -DXSIM_DUT=xsim_unreset_ready "$root/tests/cases/xsim_unreset_ready.sv" "$root/tests/xsim/xsim_tb.sv"
simulate case
if grep -q "^XSIM PASS" "$build/case.sim.log"; then
  echo "xsim: the unreset-ready case passed, so the check cannot fail"
  echo "xsim: FAIL"
  exit 1
fi
if ! grep -q "ERROR.*in_ready is x" "$build/case.sim.log"; then
  echo "xsim: the unreset-ready case failed without reporting in_ready"
  echo "xsim: FAIL"
  exit 1
fi
echo "xsim: the unreset-ready case was rejected as it must be"

if [ "$level" = rtl ]; then
  # Read the design list, then the macro and clock-gate models
  sources=$(python3 -c "import json, sys; print(' '.join(sys.argv[1] + '/' + f for f in json.load(open(sys.argv[1] + '/designs/fiord_slv.json'))['files']))" "$root")
  sources="$sources $root/models/fakeram7_128x64.sv $root/models/ICGx1_ASAP7_75t_R.sv"

  # Icarus has no concurrent assertions, so it skips the RTL's assert property lines
  compile rtl -gsupported-assertions $sources "$root/tests/xsim/xsim_tb.sv"
  simulate rtl
else
  top_netlist=$2
  partition_netlist=$3
  for file in "$top_netlist" "$partition_netlist"; do
    [ -f "$file" ] || { echo "xsim: no netlist $file"; exit 1; }
  done

  # Name the RVT master in copies of both netlists, since the kit ships RVT models only and
  # the LVT and SLVT cells of each name have the same function
  echo "xsim: mapping LVT and SLVT masters to their RVT models"
  sed -E 's/\b([A-Za-z0-9]+_ASAP7_75t_)(L|SL)\b/\1R/g' "$top_netlist" > "$build/top_netlist.v"
  sed -E 's/\b([A-Za-z0-9]+_ASAP7_75t_)(L|SL)\b/\1R/g' "$partition_netlist" > "$build/partition_netlist.v"
  echo "xsim: $(grep -cE '^\s+[A-Za-z0-9]+_ASAP7_75t_R ' "$build/top_netlist.v") cells in the top netlist," \
    "$(grep -cE '^\s+[A-Za-z0-9]+_ASAP7_75t_R ' "$build/partition_netlist.v") in the partition netlist"

  # Read the kit's models where they lie. Without -gspecify Icarus turns their timing checks
  # off and their delayed signals into copies, and the flop primitives start at X.
  models="$stdcell/asap7sc7p5t_AO_RVT_TT_201020.v $stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  models="$models $stdcell/asap7sc7p5t_OA_RVT_TT_201020.v $stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  models="$models $stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $stdcell/empty.v"

  compile gate "$root/tests/xsim/xsim_tb.sv" "$build/top_netlist.v" "$build/partition_netlist.v" \
    "$root/models/fakeram7_128x64.sv" $models
  simulate gate
fi

if grep -q "^XSIM PASS" "$build/$level.sim.log"; then
  echo "xsim: PASS"
else
  echo "xsim: FAIL"
  exit 1
fi
