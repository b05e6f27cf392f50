#!/usr/bin/env bash
set -u
# paths and options
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/flow/measure
out=${MEASURE_OUT:-$root/build/measure}
threads=${MEASURE_THREADS:-2}
mkdir -p "$out"
failed=0

# level log summary
show() {
  local name=$1 status=$2 log=$3
  grep -E "^(cre_|flat/|          )" "$log"
  if [ "$status" -ne 0 ]; then
    grep -E "^(Error|\[ERROR)" "$log" | head -5
    echo "FAIL $name (log: $log)"
    failed=1
  fi
}

# each level's own figures
for level in cre_chan cre_top; do
  LEVEL=$level openroad -threads "$threads" -no_init -no_splash -exit "$here/level_figures.tcl" > "$out/$level.log" 2>&1
  show "$level" $? "$out/$level.log"
done

# flat timing per mode and corner
for mode in func shift; do
  declare -A process=()
  for corner in SS FF; do
    MODE=$mode CORNER=$corner sta -threads 1 -no_init -no_splash -exit "$here/flat_timing.tcl" \
      > "$out/flat_${mode}_$corner.log" 2>&1 &
    process[$corner]=$!
  done
  for corner in SS FF; do
    wait "${process[$corner]}"
    show "flat $mode $corner" $? "$out/flat_${mode}_$corner.log"
  done
done

exit $failed
