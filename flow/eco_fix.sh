#!/usr/bin/env bash
# usage: flow/eco_fix.sh LEVEL_DIR LEVEL ROUNDS NEARBY_COMMAND ROUTE_COMMAND FINISH_COMMAND
# further route rounds on the ECO's best database while sign-off's routing check counts markers:
# each round routes again every net near a marker (flow/scripts/eco_nearby.tcl) in the ECO's
# own route phase, is checked by flow/eco_check.sh, and the best round is finished
set -euo pipefail

# arguments and folders
root=$(cd "$(dirname "$0")/.." && pwd)
dir=$1
level=$2
rounds=$3
nearby_command=$4
route_command=$5
finish_command=$6
results=$dir/eco/results

# clear the finished mark
rm -f "$results/fix_finished"

# clean ECO, nothing to do
if [ -e "$results/eco_clean" ]; then
  echo "eco fix: the ECO's check found no marker"
  exit 0
fi

# the ECO's outputs
for file in eco_counts.txt eco_best.txt eco_routed.odb; do
  if [ ! -e "$results/$file" ]; then
    echo "eco fix: no $results/$file from the ECO" >&2
    exit 1
  fi
done

# the ECO's own rounds
if [ ! -e "$results/fix_base.txt" ]; then
  tail -1 "$results/eco_counts.txt" | cut -d' ' -f1 > "$results/fix_base.txt"
  cp "$results/eco_best.txt" "$results/fix_best_before.txt"
fi
base=$(cat "$results/fix_base.txt")

# drop earlier fix rounds
awk -v base="$base" '$1 <= base' "$results/eco_counts.txt" > "$results/eco_counts.tmp"
mv "$results/eco_counts.tmp" "$results/eco_counts.txt"
for odb in "$results"/eco_routed_*.odb; do
  n=${odb##*_}
  n=${n%.odb}
  if [ "$n" -gt "$base" ]; then rm -rf "$odb" "$dir/eco/check_$n"; fi
done
cp "$results/fix_best_before.txt" "$results/eco_best.txt"
rm -f "$results/eco_stop"

# fix rounds
for round in $(seq $((base + 1)) $((base + rounds))); do
  # best round's database and markers
  best=$(cut -d' ' -f1 "$results/eco_best.txt")
  cp "$results/eco_routed_$best.odb" "$results/eco_routed.odb"
  markers=$dir/eco/check_$best/routing/violations.txt
  if [ ! -s "$markers" ]; then
    echo "eco fix: the best round $best has no list of markers $markers" >&2
    exit 1
  fi
  echo "eco fix: round $round on round $best's markers"
  # the other rounds' markers, against which a marker counts as repeated
  earlier=""
  for n in $(seq 1 $((round - 1))); do
    if [ "$n" != "$best" ] && [ -e "$dir/eco/check_$n/routing/violations.txt" ]; then
      earlier="$earlier $dir/eco/check_$n/routing/violations.txt"
    fi
  done

  # nearby nets, route and check
  ECO_NEARBY_DB=$results/eco_routed.odb ECO_NEARBY_MARKERS=$markers ECO_NEARBY_OUT=$results/eco_violations.txt \
    ECO_NEARBY_EARLIER="$earlier" bash -c "$nearby_command"
  bash -c "$route_command"
  bash "$root/flow/eco_check.sh" "$dir" "$level" "$round"
  if [ -e "$results/eco_clean" ] || [ -e "$results/eco_stop" ]; then break; fi
done

# the best round, finished when a fix round improved on the ECO
best=$(cut -d' ' -f1 "$results/eco_best.txt")
if [ "$best" -le "$base" ]; then
  echo "eco fix: no round improved on the ECO's round $best ($(cut -d' ' -f2 "$results/eco_best.txt") markers)"
  cp "$results/eco_routed_$best.odb" "$results/eco_routed.odb"
  exit 0
fi
cp "$results/eco_routed_$best.odb" "$results/eco_routed.odb"
bash -c "$finish_command"
: > "$results/fix_finished"
echo "eco fix: round $best finished"
