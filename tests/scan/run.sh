#!/bin/sh
# Scan flush simulation of a netlist
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

if [ $# -lt 2 ]; then
  echo "usage: [SCAN_PARTS=N] $0 fiord_subnet|fiord_slv NETLIST [PARTITION_NETLIST]" >&2
  exit 2
fi
level=$1
netlist=$2
build=${SCAN_BUILD:-$root/build/tests/scan}/$level
parts=${SCAN_PARTS:-4}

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
case $parts in
  ''|*[!0-9]*|0)
    echo "scan: SCAN_PARTS must be a whole number above 0, not '$parts'" >&2
    exit 2
    ;;
esac
if [ "$parts" -gt $chains ]; then
  parts=$chains
fi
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

# Run one part, with its time and peak memory where GNU time is installed
run_part() {
  if [ -x /usr/bin/time ]; then
    /usr/bin/time -f "%e %M" -o "$build/simulation_$1.time" vvp -n "$build/scan_flush.vvp" +part=$1 +parts=$parts
  else
    vvp -n "$build/scan_flush.vvp" +part=$1 +parts=$parts
  fi
}

# Shift the chains in parts side by side, showing the progress lines; the comparison below gives the verdict.
# Each part loads the whole netlist, so each takes the memory of a single run. The group turns off set -e,
# which would otherwise end it on a failing part before the status is written.
echo "scan: simulating in $parts parts of contiguous chains"
part=0
while [ $part -lt $parts ]; do
  rm -f "$build/simulation_$part.status" "$build/simulation_$part.time"
  { set +e; run_part $part 2>&1; echo $? > "$build/simulation_$part.status"; } |
    tee "$build/simulation_$part.log" | grep --line-buffered -v "^scan: chain\|^$" &
  part=$((part + 1))
done
wait
simulated=$(date +%s)

# Fail a part that crashed or stopped before its summary
status=0
logs=""
part=0
while [ $part -lt $parts ]; do
  log=$build/simulation_$part.log
  logs="$logs --log $log"
  result=$(cat "$build/simulation_$part.status" 2>/dev/null || echo none)
  usage=""
  if [ -s "$build/simulation_$part.time" ]; then
    usage=$(tail -1 "$build/simulation_$part.time" | awk '{printf ", %d s, peak %.2f GB", $1, $2 / 1048576}')
  fi
  if [ "$result" != 0 ]; then
    echo "scan: part $part of $parts ended with status $result$usage"
    status=1
  elif ! grep -q "^scan: summary " "$log"; then
    echo "scan: part $part of $parts wrote no summary$usage"
    status=1
  else
    echo "scan: part $part of $parts done$usage"
  fi
  part=$((part + 1))
done

# Compare the simulated lengths of all parts with the flops counted in the netlist
python3 "$root/tests/scan/scan_netlist.py" compare --level "$level" --chains "$build/chains.txt" \
  $logs --expect $chains > "$build/chains_report.txt" || status=1
cat "$build/chains_report.txt"
echo "scan: walk $((walked - started)) s, compile $((compiled - walked)) s, simulation $((simulated - compiled)) s" \
  "in $parts parts"
exit $status
