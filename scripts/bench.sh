#!/bin/bash
# The top-level bench at a chosen FFT_MULTS: every run of design.json in Verilator
# The sign-off command runs the bench at the RTL's default of one multiplier, and its bench
# sets no parameter of foe. This script builds the same bench against a copy of foe.v whose
# FFT_MULTS default is the one asked for, runs every run that design.json lists, and fails
# unless each run ends in BENCH PASS.
set -uo pipefail

root=${1:-.}
fft=${FFT_MULTS:-2}
work=${BENCH_WORK:-build/bench/fft$fft}
jobs=${BENCH_JOBS:-4}

if [[ $fft != 1 && $fft != 2 ]]; then
    echo "bench: FAIL FFT_MULTS is $fft, the design takes 1 or 2"
    exit 1
fi
if ! command -v verilator > /dev/null; then
    echo "bench: FAIL verilator is missing"
    exit 1
fi
if [[ ! -f $root/design.json ]]; then
    echo "bench: FAIL $root/design.json is missing"
    exit 1
fi

# Sources and runs from design.json, sources taken from the root given
mapfile -t sources < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1] + "/design.json"))
for name in design["bench"]["files"] + design["files"]:
    print(sys.argv[1] + "/" + name)
' "$root")
mapfile -t runs < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1] + "/design.json"))
for plusarg in design["bench"]["plusargs"]:
    print(plusarg)
' "$root")
if [[ ${#sources[@]} -eq 0 || ${#runs[@]} -eq 0 ]]; then
    echo "bench: FAIL design.json names no sources or no runs"
    exit 1
fi
for source in "${sources[@]}"; do
    if [[ ! -f $source ]]; then
        echo "bench: FAIL $source is missing"
        exit 1
    fi
done

rm -rf "$work"
mkdir -p "$work/obj" "$work/src"
work=$(realpath "$work")

# foe.v with the default of FFT_MULTS replaced; exactly one declaration must match
top_source=
for i in "${!sources[@]}"; do
    if [[ $(basename "${sources[$i]}") == foe.v ]]; then
        top_source=${sources[$i]}
        sources[$i]=$work/src/foe.v
    fi
done
if [[ -z $top_source ]]; then
    echo "bench: FAIL design.json names no foe.v"
    exit 1
fi
matches=$(grep -cE '^\s*parameter\s+FFT_MULTS\s*=\s*1\s*$' "$top_source")
if [[ $matches -ne 1 ]]; then
    echo "bench: FAIL $top_source has $matches declarations 'parameter FFT_MULTS = 1', one expected"
    exit 1
fi
sed -E "s/^(\s*parameter\s+FFT_MULTS\s*=\s*)1\s*$/\1$fft/" "$top_source" > "$work/src/foe.v"
if ! grep -qE "^\s*parameter\s+FFT_MULTS\s*=\s*$fft\s*$" "$work/src/foe.v"; then
    echo "bench: FAIL the copy of foe.v does not set FFT_MULTS to $fft"
    exit 1
fi
if ! verilator --binary --timing -Wno-fatal --top-module foe_tb -I"$root/rtl" \
        "${sources[@]}" --Mdir "$work/obj" -o foe_tb -j "$jobs" > "$work/build.log" 2>&1; then
    tail -n 20 "$work/build.log"
    echo "bench: FAIL verilator could not build the bench with FFT_MULTS=$fft"
    exit 1
fi

# The bench reads tests/cases relative to the root; runs go side by side, $jobs at a time
pids=()
names=()
for plusarg in "${runs[@]}"; do
    name=${plusarg#+test=}
    names+=("$name")
    (cd "$root" && timeout 600 "$work/obj/foe_tb" "$plusarg" +period_ns=0.9412) \
        > "$work/$name.log" 2>&1 &
    pids+=($!)
    while [[ $(jobs -rp | wc -l) -ge $jobs ]]; do
        wait -n
    done
done
status=0
for i in "${!pids[@]}"; do
    code=0
    wait "${pids[$i]}" || code=$?
    result=$(grep -h '^BENCH' "$work/${names[$i]}.log" | tail -n 1)
    echo "bench: FFT_MULTS=$fft ${names[$i]}: ${result:-no result} (exit $code)"
    if [[ $code -ne 0 || $result != "BENCH PASS" ]]; then
        status=1
    fi
done
if [[ $status -ne 0 ]]; then
    echo "bench: FAIL at FFT_MULTS=$fft (logs in $work)"
    exit 1
fi
echo "bench: PASS at FFT_MULTS=$fft, ${#runs[@]} runs"
