#!/usr/bin/env bash
# ============================================================================
# bench_rotators.sh   bench runs on stk builds with ROTATORS 2 and 3
# ============================================================================

set -u

cd "$(dirname "$0")/.."

ROTATOR_COUNTS=${ROTATOR_COUNTS:-"2 3"}
RUNS=${RUNS:-"thr_a thr_b thr_c thr_d thr_e caps"}
CASES=${CASES:-tests/cases}
WORK=${WORK:-build/bench_rotators}
RUN_SECONDS=${RUN_SECONDS:-300}
PERIOD_NS=12.5
export TMPDIR=${TMPDIR:-/tmp}

failures=0

fail_all() {
    local count=$1 reason=$2
    for run in $RUNS; do
        echo "FAIL  rotators=$count test=$run  $reason"
        failures=$((failures + 1))
    done
}

# The signed-off bench may not override parameters, so a copy under build/
# takes ROTATORS as its own parameter and passes it to dut, and -G sets it.
mkdir -p "$WORK"
bench_copy=$WORK/stk_tb.sv
sed -e 's/^module stk_tb;$/module stk_tb #(parameter integer ROTATORS = 1);/' \
    -e 's/^  stk dut ($/  stk #(.ROTATORS(ROTATORS)) dut (/' \
    tb/stk_tb.sv > "$bench_copy"
if ! grep -q '^module stk_tb #(parameter integer ROTATORS = 1);$' "$bench_copy" ||
   ! grep -q '^  stk #(.ROTATORS(ROTATORS)) dut ($' "$bench_copy"; then
    echo "bench_rotators: tb/stk_tb.sv no longer has the module and dut lines that the copy rewrites" >&2
    for count in $ROTATOR_COUNTS; do
        fail_all "$count" "no bench copy"
    done
    exit 1
fi

rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || rtl_files=""

# Kit models: the cell library as it is, and a run-time copy of the SRAM
# model with VERBOSE at 0, because the kit's 1 prints every access.
cell_models="${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
             ${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
sram_model=$WORK/sky130_sram_2kbyte_1rw1r_32x512_8.v
sed -e 's/^\(  parameter VERBOSE = \)1 ;/\10 ;/' \
    "${PDK_ROOT:-}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v" > "$sram_model" 2> /dev/null
for model in $cell_models; do
    [ -s "$model" ] || rtl_files=""
done
grep -q '^  parameter VERBOSE = 0 ;' "$sram_model" || rtl_files=""

for count in $ROTATOR_COUNTS; do
    build=$WORK/r$count
    mkdir -p "$build"

    # Build
    if ! command -v verilator > /dev/null; then
        fail_all "$count" "verilator is not installed"
        continue
    fi
    if [ -z "$rtl_files" ]; then
        fail_all "$count" "no RTL file list from design.json, or a kit model missing"
        continue
    fi
    rm -f "$build/obj/bench"
    # shellcheck disable=SC2086
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -O1 -j 2 \
        --top-module stk_tb -GROTATORS="$count" --Mdir "$build/obj" -o bench \
        $cell_models "$sram_model" $rtl_files "$bench_copy" > "$build/build.log" 2>&1
    if [ $? -ne 0 ] || [ ! -x "$build/obj/bench" ]; then
        fail_all "$count" "build failed, see $build/build.log"
        continue
    fi

    # Runs, each passed only on its own BENCH PASS line
    for run in $RUNS; do
        log=$build/test=$run.log
        timeout "$RUN_SECONDS" "$build/obj/bench" +verilator+seed+1 +test="$run" +rotators="$count" \
            +cases="$CASES" +period_ns=$PERIOD_NS > "$log" 2>&1
        status=$?
        windows=$(grep -E 'window: beats' "$log" |
                  sed -E 's/.*, ([0-9]+) cycles against an allowance of ([0-9]+).*/\1\/\2/' | paste -sd ' ' -)
        last=$(grep -v '^- ' "$log" | tail -n 1)
        if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
            echo "PASS  rotators=$count test=$run  windows (cycles/allowance): ${windows:-none}"
        else
            echo "FAIL  rotators=$count test=$run  windows (cycles/allowance): ${windows:-none}, exit $status, see $log"
            failures=$((failures + 1))
        fi
    done
done

echo "bench_rotators: $failures failing runs"
[ $failures -eq 0 ]
