#!/bin/bash
set -u

# paths, kit and bench
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
out=${BUILD_DIR:-$repo/build/fourstate}
cells=${FLOW_HOME:?FLOW_HOME must name the flow folder of OpenROAD-flow-scripts}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
models=("$repo/tb/models/fakeram_256x64.sv" "$repo/tb/models/fakeram7_128x64.sv")
bench=("$here/quadrant_source.sv" "$here/ring_master.sv")

mkdir -p "$out"
failed=()
passed=0

# pass and fail tally
report() {
  if [ "$2" = pass ]; then
    passed=$((passed + 1))
    echo "pass  $1"
    grep "^cre_" "$3"
  else
    failed+=("$1")
    echo "FAIL  $1 (log: $3)"
    grep -v "sorry:" "$3" | head -6
  fi
}

# RTL replacements from the command line
replacements=()
declare -A used
for file in "$@"; do
  replacements+=("$(readlink -f "$file")")
done

# level sources with replacements
sources() {
  local list file replacement
  if ! list=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
      "$repo/designs/$1.json"); then
    return 1
  fi
  while read -r file; do
    file=$repo/$file
    for replacement in "${replacements[@]}"; do
      if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
        file=$replacement
        used[$replacement]=1
      fi
    done
    echo "$file"
  done <<< "$list"
}

# both levels
for level in cre_chan cre_top; do
  name=fourstate_${level#cre_}
  log=$out/$name.log
  if ! sources "$level" > "$out/$name.files"; then
    report "$name" fail "$out/$name.files"
    continue
  fi
  mapfile -t files < "$out/$name.files"
  if [ "$level" = cre_top ]; then
    files+=("${models[@]}")
  fi

  # the bench relies on every register starting unknown
  : > "$log"
  for file in "${files[@]}" "$cells"; do
    if [ ! -f "$file" ]; then
      echo "missing source $file" >> "$log"
    fi
  done
  grep -HnE '^\s*(initial|final)\b|^\s*(var\s+)?(logic|reg|integer|time|\w+_t)\b[^;(]*[^=!<>]=[^=]' \
    "${files[@]}" "$cells" >> "$log" 2>&1
  grep -HnE '^\s*(var\s+)?(bit|byte|shortint|int|longint)\b' "${files[@]}" "$cells" >> "$log" 2>&1
  if [ -s "$log" ]; then
    echo "an initial block, a declaration initialiser, a two-state variable or a missing file would hide an unknown" >> "$log"
    report "$name" fail "$log"
    continue
  fi

  # build the bench
  if ! iverilog -g2012 -o "$out/$name.vvp" -s "$name" "$here/$name.sv" "${bench[@]}" "${files[@]}" "$cells" \
      > "$out/$name.build.log" 2>&1; then
    report "$name" fail "$out/$name.build.log"
    continue
  fi

  # run and verdict
  timeout 120 vvp -n "$out/$name.vvp" > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q "^PASS" "$log" && ! grep -q "FAIL" "$log"; then
    report "$name" pass "$log"
  else
    echo "vvp exit status $status" >> "$log"
    report "$name" fail "$log"
  fi
done

# unused replacements
for replacement in "${replacements[@]}"; do
  if [ -z "${used[$replacement]:-}" ]; then
    echo "FAIL  $replacement replaces no RTL file"
    failed+=("$replacement")
  fi
done

# summary and status
echo "$passed passed, ${#failed[@]} failed"
[ ${#failed[@]} -eq 0 ]
