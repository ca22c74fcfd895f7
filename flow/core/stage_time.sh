#!/bin/sh
# Stage timer

log=$1
stage=$2
shift 2
start=$(date +%s)
"$@"
status=$?
echo "$stage $(( $(date +%s) - start )) s exit $status $(date -u +%FT%TZ)" >> "$log"
exit $status
