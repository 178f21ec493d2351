#!/usr/bin/env bash
# Stage watchdog test

set -uo pipefail
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

# Write a stage that prints a figure every second and writes its output at the end
fake_stage() {
    local figures=$1
    cat > "$work/stage.sh" <<STAGE
#!/usr/bin/env bash
for figure in $figures; do
    echo "[INFO DRT-0199]   Number of violations = \$figure."
    sleep 1
done
touch "$work/out.txt"
STAGE
    chmod +x "$work/stage.sh"
}

# Run one case and compare its exit status with the expected one. The long
# stall window keeps a loaded machine from ending the falling case.
expect() {
    local name=$1 wanted=$2 progress=$3 stall=${4:-10}
    rm -rf "$work/build" "$work/out.txt"
    FLOW_BUILD=$work/build STAGE_TIMEOUT=3 STAGE_STALL=$stall STAGE_POLL=1 STAGE_PROGRESS="$progress" \
        flow/run_stage.sh test_$name "$work/out.txt" "$work/stage.sh" -- "$work/stage.sh" > "$work/$name.txt" 2>&1
    local status=$?
    if [ "$status" -eq "$wanted" ]; then
        echo "PASS: $name (exit $status) $(tail -n 1 "$work/$name.txt")"
    else
        echo "FAIL: $name exited $status, expected $wanted"
        cat "$work/$name.txt"
        failed=1
    fi
}

echo "[stage-test] a falling figure keeps a stage past its time-out"
fake_stage "900 500 300 200 100 50 20 10 0"
expect falling 0 'Number of violations = [0-9]+'

echo "[stage-test] a figure that stops falling ends it"
fake_stage "900 500 300 300 300 300 300 300 300"
expect stalled 1 'Number of violations = [0-9]+'

echo "[stage-test] a figure that stops coming ends it"
fake_stage "900 500 300 200 100 50 20 10 0"
sed -i 's/    sleep 1/    sleep 1\n    [ $figure -eq 200 ] \&\& sleep 20/' "$work/stage.sh"
expect silent 1 'Number of violations = [0-9]+' 3

echo "[stage-test] with no progress figure the time-out ends it"
fake_stage "900 500 300 200 100 50 20 10 0"
expect plain 1 ''

echo "[stage-test] a stage within its time-out passes"
fake_stage "0"
expect short 0 ''

[ $failed -eq 0 ] && echo "[stage-test] PASS" || echo "[stage-test] FAIL"
exit $failed
