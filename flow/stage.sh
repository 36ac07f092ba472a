#!/bin/sh
set -eu

name=$1
output=$2
inputs=$3
shift 3

out_dir=${FLOW_OUT:-build/flow}
stamp=$out_dir/$name.stamp
log=$out_dir/logs/$name.log
mkdir -p $out_dir/logs $out_dir/reports

for file in $inputs; do
  if [ ! -f "$file" ]; then
    echo "$name: missing input $file" >&2
    exit 1
  fi
done

# content and command only, so that a copied or relinked input does not force a rerun
digest=$( (for file in $inputs; do sha256sum < "$file"; done; echo "$*") | sha256sum | cut -d' ' -f1)
if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  echo "$name: up to date"
  exit 0
fi

rm -f "$stamp"
echo "$name: running, log in $log"
if ! "$@" > "$log" 2>&1; then
  tail -n 30 "$log" >&2
  echo "$name: failed, see $log" >&2
  exit 1
fi
echo "$digest" > "$stamp"
echo "$name: done"
