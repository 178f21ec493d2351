#!/bin/sh
# Unit tests of the wrappers and peripherals

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/unit}
rtl=${RTL:-$root/rtl}
mkdir -p "$build"
status=0

# Build and run one test with Icarus and Verilator
run() {
    name=$1
    tag=$2
    plusargs=$3
    shift 3
    for tool in iverilog verilator; do
        if ! command -v $tool >/dev/null 2>&1; then
            echo "$tag: $tool is missing"
            status=1
            continue
        fi
        log=$build/$tag.$tool.log
        echo "$tag: $tool $plusargs"
        if [ $tool = iverilog ]; then
            iverilog -g2012 -o "$build/$name.vvp" "$@" >"$log" 2>&1 &&
                timeout 300 vvp -n "$build/$name.vvp" $plusargs >>"$log" 2>&1
        else
            verilator --binary --timing -j 3 -Wno-fatal --top-module ${name}_tb -Mdir "$build/$name.obj" "$@" >"$log" 2>&1 &&
                timeout 300 "$build/$name.obj/V${name}_tb" $plusargs >>"$log" 2>&1
        fi
        result=$(grep -E '^(PASS|FAIL)' "$log" | tail -1)
        echo "$tag: $tool ${result:-FAIL (no verdict)}"
        if [ "$result" != PASS ]; then
            status=1
        fi
    done
}

cell=$root/tb/unit/ICGx1_ASAP7_75t_R.v
run macro macro "" "$root/tb/unit/macro_tb.v" "${MACROS:-$root/tb/macros}/fakeram7_256x256.v" "${MACROS:-$root/tb/macros}/fakeram_256x64.v"
run window window "+seed=1" "$root/tb/unit/window_tb.v" "$rtl/tcn_window.v" "$rtl/tcn_clock_gate.v" "$cell"
run overlap_add overlap_add "+seed=1" "$root/tb/unit/overlap_add_tb.v" "$rtl/tcn_overlap_add.v" "$rtl/tcn_clock_gate.v" "$cell"
regport_files="$root/tb/unit/regport_tb.v $rtl/tcn_regport.v $rtl/tcn_sync.v $rtl/tcn_reset_sync.v $rtl/tcn_clock_gate.v $cell"
run regport regport "+seed=1" $regport_files
run regport regport_irrational "+seed=2 +reg_period=5.0265482457" $regport_files

if [ $status -eq 0 ]; then
    echo "unit tests: PASS"
else
    echo "unit tests: FAIL"
fi
exit $status
