#!/usr/bin/env bash
# run one step of the checks; a failing step passes only when signoff/pending lists its key
key=$1
shift
log=build/ci/$key.log
mkdir -p build/ci
echo "== $key: $*"
start=$(date +%s)
if "$@" > "$log" 2>&1; then
  status=pass
else
  status=fail
fi
tail -5 "$log"
seconds=$(( $(date +%s) - start ))
if [ $status = fail ] && grep -q "^$key[[:space:]]" signoff/pending 2>/dev/null; then
  reason=$(grep "^$key[[:space:]]" signoff/pending | head -1)
  echo "== $key: listed miss after ${seconds} s ($reason)"
  echo "listed $key" >> build/ci/summary
  exit 0
fi
echo "== $key: $status after ${seconds} s"
echo "$status $key" >> build/ci/summary
[ $status = pass ]
