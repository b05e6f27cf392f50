#!/usr/bin/env bash
set -u
# netlists and kit
root=$(cd "$(dirname "$0")/../.." && pwd)
chan_netlist=${1:-$root/build/flow/cre_chan/results/6_final.v}
top_netlist=${2:-$root/build/flow/cre_top/results/6_final.v}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
out=$root/build/scan
failed=0

# one level's shift test
shift_test() {
  local top=$1 chains=$2
  shift 2
  local work=$out/$top
  rm -rf "$work"
  mkdir -p "$work"

  # netlists present
  for netlist in "$@"; do
    if [ ! -f "$netlist" ]; then
      echo "FAIL $top: no netlist $netlist"
      return 1
    fi
  done

  # chains from the netlist
  if ! python3 "$root/tests/scan/scan_chains.py" trace --top "$top" --chains "$chains" \
       --kit "$kit"/asap7sc7p5t_*_RVT_TT_*.v --model "$root"/tb/models/*.sv \
       --out "$work" "$@" > "$work/trace.log" 2>&1; then
    grep "^error" "$work/trace.log" || tail -5 "$work/trace.log"
    echo "FAIL $top: chains do not trace (see $work/trace.log)"
    return 1
  fi

  # shift simulation
  if ! iverilog -g2012 -s scan_tb -o "$work/sim" \
       -P scan_tb.CHAINS="$chains" -P scan_tb.CYCLES="$(cat "$work/cycles.txt")" \
       "$root/tests/scan/scan_tb.sv" "$root/tests/scan/scan_flop.v" "$root"/tb/models/*.sv \
       "$work/cells.v" "$work/harness.sv" "$work/shift.v" > "$work/build.log" 2>&1; then
    echo "FAIL $top: simulation does not build (see $work/build.log)"
    return 1
  fi
  if ! vvp -n "$work/sim" +pattern="$work/pattern.txt" +observed="$work/observed.txt" > "$work/sim.log" 2>&1; then
    echo "FAIL $top: simulation stopped (see $work/sim.log)"
    return 1
  fi

  # compare with the pattern
  python3 "$root/tests/scan/scan_chains.py" compare --out "$work"
}

# both levels
shift_test cre_chan 8 "$chan_netlist" || failed=1
shift_test cre_top 40 "$chan_netlist" "$top_netlist" || failed=1

exit $failed
