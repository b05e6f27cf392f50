#!/usr/bin/env bash
# usage: flow/eco_check.sh LEVEL_DIR LEVEL ROUND
set -euo pipefail
# arguments and folders
root=$(cd "$(dirname "$0")/.." && pwd)
dir=$1
level=$2
round=$3
results=$dir/eco/results
out=$dir/eco/check_$round

# the round's database, kept for the choice of the best round
cp "$results/eco_routed.odb" "$results/eco_routed_$round.odb"
cp "$results/eco_routed.odb" "$dir/results/eco_check.odb"

# sign-off's own routing check, which leaves out the checker's false markers at its tile edges
status=0
(cd "$root" && signoff run "signoff/$level.toml" --only routing -D stage=eco_check --out "$out") || status=$?
rm -f "$dir/results/eco_check.odb"

# check for a report
if [ ! -e "$out/report.json" ]; then
  echo "eco check $round: the routing check wrote no report (status $status)" >&2
  exit 1
fi

# routing verdict
routing=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["checks"]["routing"]["status"])' "$out/report.json")
case "$status:$routing" in
  0:pass) count=0; : > "$results/eco_violations.txt" ;;
  1:fail)
    # the checker's markers
    if [ -e "$out/routing/violations.txt" ]; then
      cp "$out/routing/violations.txt" "$results/eco_violations.txt"
    else
      : > "$results/eco_violations.txt"
    fi
    # markers of the checker, plus the opens, shorts and wires outside the die of the trace,
    # each item's text starting with its number
    count=$(python3 - "$out/report.json" "$results/eco_violations.txt" <<'COUNT'
import json, re, sys
items = json.load(open(sys.argv[1]))["checks"]["routing"]["items"]
markers = sum(1 for line in open(sys.argv[2]) if line.strip())
rules = sum(1 for item in items if item["status"] != "pass" and item["name"].startswith("rules/"))
if rules and not markers:
    sys.exit("failing rules but no markers in " + sys.argv[2])
count = markers
for item in items:
    if item["status"] == "pass" or item["name"].startswith("rules/"):
        continue
    number = re.match(r"(\d+)", item["text"])
    if not number or int(number.group(1)) == 0:
        sys.exit("cannot count the failing item %s: %s" % (item["name"], item["text"]))
    count += int(number.group(1))
print(count)
COUNT
)
    ;;
  *)
    echo "eco check $round: the routing check ended with status $status and verdict '$routing'" >&2
    exit 1
    ;;
esac

# record the count
echo "$round $count" >> "$results/eco_counts.txt"
echo "eco check $round: $count markers counted by the routing check"

# best round so far, the earliest of equal counts
best=$(sort -k2,2n -k1,1n "$results/eco_counts.txt" | head -1)
echo "$best" > "$results/eco_best.txt"

# clean and stop marks
if [ "$count" -eq 0 ]; then
  : > "$results/eco_clean"
elif [ "$round" -gt 1 ] && [ "${best%% *}" != "$round" ]; then
  echo "eco check $round: no better than round ${best%% *} (${best##* } markers): no further round"
  : > "$results/eco_stop"
fi
