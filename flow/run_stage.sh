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
usage=$build/logs/$stage.usage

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

# Start the stage in a session of its own, so that a time-out ends all of it
rm -f "$stamp" "$usage"
limit=${STAGE_TIMEOUT:-5400}
progress=${STAGE_PROGRESS:-}
stall=${STAGE_STALL:-$(( limit / 2 ))}
echo "[$stage] running, log $log, time-out $limit s${progress:+ while '$progress' no longer falls}"
start=$(date +%s)
setsid -w /usr/bin/time -f '%e %M' -o "$usage" "$@" > "$log" 2>&1 &
pid=$!

# Watch the stage. Past its time-out, a stage with a progress figure (the
# router's violation count) goes on while each new figure is lower than the
# one before, and is ended at the first that is not, or when no new figure
# comes within STAGE_STALL seconds, half the time-out unless given.
figures=0
last_change=$start
reason=""
while kill -0 "$pid" 2>/dev/null; do
    for tick in $(seq "${STAGE_POLL:-15}"); do
        sleep 1
        kill -0 "$pid" 2>/dev/null || break 2
    done
    now=$(date +%s)
    if [ -n "$progress" ]; then
        values=$(grep -oE "$progress" "$log" | grep -oE '[0-9]+' || true)
        count=$(printf '%s\n' "$values" | grep -c . || true)
        if [ "$count" -ne "$figures" ]; then
            figures=$count
            last_change=$now
        fi
    fi
    [ $(( now - start )) -gt "$limit" ] || continue
    if [ -z "$progress" ]; then
        reason="ran past its time-out of $limit s"
    elif [ "$figures" -lt 2 ]; then
        reason="ran past its time-out of $limit s with $figures progress figures"
    else
        latest=$(printf '%s\n' "$values" | tail -n 1)
        before=$(printf '%s\n' "$values" | tail -n 2 | head -n 1)
        if [ "$latest" -ge "$before" ]; then
            reason="ran past its time-out of $limit s and its figure went from $before to $latest"
        elif [ $(( now - last_change )) -gt "$stall" ]; then
            reason="ran past its time-out of $limit s with no new figure for $(( now - last_change )) s"
        fi
    fi
    if [ -n "$reason" ]; then
        kill -TERM -- "-$pid" 2>/dev/null || true
        sleep 5
        kill -KILL -- "-$pid" 2>/dev/null || true
        break
    fi
done
status=0
wait "$pid" || status=$?

# Report the time, the peak memory of its largest process and the verdict
seconds=$(awk 'END { if (NF == 2) printf "%d", $1 + 0.5 }' "$usage" 2>/dev/null || true)
[ -n "$seconds" ] || seconds=$(( $(date +%s) - start ))
peak_mb=$(awk 'END { if (NF == 2) printf "%d", $2 / 1024; else print "unknown" }' "$usage" 2>/dev/null || echo unknown)
printf '%s\t%s\t%s\t%s\n' "$stage" "$seconds" "$peak_mb" "$(date -u +%Y-%m-%dT%H:%M:%SZ)" >> "$build/stage_usage.tsv"
if [ -n "$reason" ]; then
    tail -n 30 "$log" >&2
    echo "[$stage] ended: it $reason, see $log" >&2
    exit 1
fi
if [ "$status" -ne 0 ]; then
    tail -n 30 "$log" >&2
    echo "[$stage] failed, see $log" >&2
    exit 1
fi
if [ ! -f "$output" ]; then
    echo "[$stage] wrote no $output" >&2
    exit 1
fi
echo "$digest" > "$stamp"
echo "[$stage] done in $seconds s, peak $peak_mb MB"
