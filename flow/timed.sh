#!/bin/sh
# Runs one step of make signoff and appends its wall time and exit status to
# $FLOW_OUT/stages.log, beside the flow stages' own lines, so that the run
# record gives every step's time.
# Usage: flow/timed.sh NAME COMMAND [ARGUMENTS...]
set -u
name=$1
shift
: "${FLOW_OUT:?FLOW_OUT names the run folder}"
mkdir -p "$FLOW_OUT"
commit=$(git rev-parse --short=7 HEAD 2>/dev/null || echo unknown)
if [ -n "$(git status --porcelain --untracked-files=no 2>/dev/null)" ]; then
  commit="$commit-dirty"
fi
start=$(date +%s)
"$@"
status=$?
end=$(date +%s)
when=$(date -u +%Y-%m-%dT%H:%M:%SZ)
echo "$when $name exit=$status commit=$commit seconds=$((end - start))" >> "$FLOW_OUT/stages.log"
exit $status
