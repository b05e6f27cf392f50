#!/usr/bin/env bash
# usage: flow/stage.sh NAME [--clean PATH]... INPUT... -- COMMAND...
set -euo pipefail
# stamps and arguments
stamps=${STAGE_DIR:?STAGE_DIR names the folder of the stage stamps}
name=$1
shift
clean=()
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  if [ "$1" = "--clean" ]; then
    clean+=("$2")
    shift 2
  else
    inputs+=("$1")
    shift
  fi
done
# command check
if [ $# -lt 2 ]; then
  echo "stage $name: no command after --" >&2
  exit 2
fi
shift
mkdir -p "$stamps"

# content of every input file, in a fixed order, and the command line
for input in "${inputs[@]}"; do
  if [ ! -e "$input" ]; then
    echo "stage $name: input $input does not exist" >&2
    exit 2
  fi
done
digest=$( (find "${inputs[@]}" -type f -print0 | LC_ALL=C sort -z | xargs -0 sha256sum; printf '%s\n' "$*") | sha256sum | cut -d' ' -f1)

# skip when unchanged
if [ -e "$stamps/$name.done" ] && [ "$(cat "$stamps/$name.done")" = "$digest" ]; then
  echo "stage $name: inputs unchanged since it finished"
  exit 0
fi
# clean on new inputs
rm -f "$stamps/$name.done"
if [ ! -e "$stamps/$name.started" ] || [ "$(cat "$stamps/$name.started")" != "$digest" ]; then
  rm -rf "${clean[@]}"
  echo "$digest" > "$stamps/$name.started"
else
  echo "stage $name: resuming on the same inputs"
fi

# run and time it
commit=$(git -C "$(dirname "$0")" rev-parse --short HEAD 2>/dev/null || echo unknown)
start=$(date +%s)
status=0
"$@" || status=$?
end=$(date +%s)
echo "$name,$(date -u -d @"$start" +%FT%TZ),$((end - start)),$status,$commit" >> "$stamps/stages.csv"
# result and stamp
if [ $status -ne 0 ]; then
  echo "stage $name: failed with status $status after $((end - start)) s" >&2
  exit $status
fi
echo "$digest" > "$stamps/$name.done"
echo "stage $name: finished in $((end - start)) s"
