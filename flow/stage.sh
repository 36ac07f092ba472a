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
# wall time and the peak resident memory of the stage's largest process, for the run records
usage=$out_dir/reports/$name.usage
rm -f "$usage"
/usr/bin/time -o "$usage" -f "%e %M" "$@" > "$log" 2>&1 &
pid=$!

# stall watchdog
# A stage whose log has not grown for FLOW_STALL_MINUTES is stopped, so that its cause is read
# rather than waited out.
stall_limit=${FLOW_STALL_MINUTES:-20}
(
  last=-1
  quiet=0
  while kill -0 $pid 2>/dev/null; do
    sleep 60
    size=$(wc -c < "$log")
    if [ "$size" = "$last" ]; then quiet=$((quiet + 1)); else quiet=0; fi
    last=$size
    if [ $quiet -ge "$stall_limit" ]; then
      echo "$name: no progress in $log for $stall_limit minutes, stopped" >&2
      pkill -P $pid 2>/dev/null || true
      kill $pid 2>/dev/null || true
      exit 0
    fi
  done
) &
watchdog=$!

status=0
wait $pid || status=$?
kill $watchdog 2>/dev/null || true
wait $watchdog 2>/dev/null || true
if [ $status -ne 0 ]; then
  tail -n 30 "$log" >&2
  echo "$name: failed (exit $status), see $log" >&2
  exit 1
fi
echo "$digest" > "$stamp"
if [ -f "$usage" ]; then
  read -r seconds kilobytes < "$usage"
  echo "$name $(date -u +%Y-%m-%dT%H:%MZ) wall $seconds s, peak $((kilobytes / 1024)) MB" >> $out_dir/reports/stage_usage.txt
fi
echo "$name: done"
