#!/usr/bin/env bash
# Content-stamped flow stage

set -euo pipefail

# Read the stage, its output, its inputs and, after --, its command
stage=$1
output=$2
shift 2
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    inputs+=("$1")
    shift
done
if [ $# -lt 2 ]; then
    echo "run_stage: $stage has no command" >&2
    exit 2
fi
shift

build=${FLOW_BUILD:-build/flow}
mkdir -p "$build/stamps" "$build/logs"
stamp=$build/stamps/$stage.sha256
log=$build/logs/$stage.log

# Hash the inputs and the command, never their dates
for input in "${inputs[@]}"; do
    if [ ! -f "$input" ]; then
        echo "run_stage: $stage is missing its input $input" >&2
        exit 1
    fi
done
digest=$({ printf '%s\n' "$*"; sha256sum "${inputs[@]}"; } | sha256sum | cut -d' ' -f1)

# Skip a stage whose inputs are unchanged
if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
    echo "[$stage] up to date"
    exit 0
fi

# Run the stage
rm -f "$stamp"
echo "[$stage] running, log $log"
start=$(date +%s)
if ! timeout "${STAGE_TIMEOUT:-5400}" "$@" > "$log" 2>&1; then
    tail -n 30 "$log" >&2
    echo "[$stage] failed, see $log" >&2
    exit 1
fi
if [ ! -f "$output" ]; then
    echo "[$stage] wrote no $output" >&2
    exit 1
fi
echo "$digest" > "$stamp"
echo "[$stage] done in $(( $(date +%s) - start )) s"
