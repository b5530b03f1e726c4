#!/bin/sh
# Scan flush simulation of a netlist
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

if [ $# -lt 2 ]; then
  echo "usage: $0 fiord_subnet|fiord_slv NETLIST [PARTITION_NETLIST]" >&2
  exit 2
fi
level=$1
netlist=$2
build=${SCAN_BUILD:-$root/build/tests/scan}/$level

# Check the level and its netlists
case $level in
  fiord_subnet)
    chains=40
    netlists="$netlist"
    ;;
  fiord_slv)
    chains=360
    if [ $# -lt 3 ]; then
      echo "scan: fiord_slv needs the partition netlist as well" >&2
      exit 2
    fi
    netlists="$netlist $3"
    ;;
  *)
    echo "scan: unknown level $level" >&2
    exit 2
    ;;
esac
for file in $netlists; do
  if [ ! -f "$file" ]; then
    echo "scan: no netlist $file" >&2
    exit 2
  fi
done
rm -rf "$build"
mkdir -p "$build"
started=$(date +%s)

# Walk the chains, then write the cell models and the netlist copies with SI delays
echo "scan: walking the chains of $level"
walk_arguments=""
for file in $netlists; do
  walk_arguments="$walk_arguments --netlist $file"
done
keep=$(sed -n 's/^export FIORD_SCAN_KEEP = //p' "$root/flow/$level/config.mk")
python3 "$root/tests/scan/scan_netlist.py" prepare --level "$level" $walk_arguments --keep "$keep" \
  --model "$root/models/fakeram7_128x64.sv" --kit "$kit" --out "$build"
walked=$(date +%s)

# Compile the bench with the kit's cell models
echo "scan: compiling in $build"
copies=""
index=0
for file in $netlists; do
  copies="$copies $build/netlist_$index.v"
  index=$((index + 1))
done
iverilog -g2012 -o "$build/scan_flush.vvp" \
  -s scan_flush_tb -P scan_flush_tb.LEVEL=\"$level\" -P scan_flush_tb.CHAINS=$chains \
  "$root/tests/scan/scan_flush_tb.sv" "$build/cells.v" "$root/models/fakeram7_128x64.sv" $copies \
  > "$build/compile.log" 2>&1 || { tail -40 "$build/compile.log"; exit 1; }
compiled=$(date +%s)

# Shift through every chain, showing the progress lines; the comparison below gives the verdict
echo "scan: simulating"
{ vvp -n "$build/scan_flush.vvp" 2>&1; echo $? > "$build/simulation.status"; } | tee "$build/simulation.log" |
  grep --line-buffered -v "^scan: chain\|^$" || true
status=$(cat "$build/simulation.status")
simulated=$(date +%s)

# Compare the simulated lengths with the flops counted in the netlist
python3 "$root/tests/scan/scan_netlist.py" compare --level "$level" --chains "$build/chains.txt" \
  --log "$build/simulation.log" --expect $chains > "$build/chains_report.txt" || status=1
cat "$build/chains_report.txt"
echo "scan: walk $((walked - started)) s, compile $((compiled - walked)) s, simulation $((simulated - compiled)) s"
exit $status
