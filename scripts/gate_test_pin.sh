#!/bin/bash
# Formal check that the SRAM clock gate's test pin held high changes no wrapper output
set -o pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
out=${GATE_PIN_OUT:-build/own/gate_test_pin}
if [[ $out != /* ]]; then
    out=$root/$out
fi
mkdir -p "$out" || { echo "gate_test_pin: cannot create $out"; echo "gate_test_pin: FAIL"; exit 1; }

# Tools
missing=0
for tool in sby yosys yosys-smtbmc z3 timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "gate_test_pin: $tool not found"
        missing=1
    fi
done
if (( ! missing )) && ! yosys -q -p 'help read_slang' > /dev/null 2>&1; then
    echo "gate_test_pin: yosys has no read_slang"
    missing=1
fi
if (( missing )); then
    echo "gate_test_pin: FAIL"
    exit 1
fi

# Cases and the outcome each must give
cases=(
    "sram_256x64 proof"
    "sram_256x32 proof"
    "sram_256x64_cover cover"
    "sram_256x32_cover cover"
    "rd_out_every_edge counterexample"
)

status=0
for entry in "${cases[@]}"; do
    read -r name expect <<< "$entry"
    work=$out/$name
    log=$out/$name.log
    rm -rf "$work"

    start=$SECONDS
    rc=0
    (cd "$root/tests/gate_test_pin" && timeout 540 sby -f -d "$work" gate_test_pin.sby "$name") > "$log" 2>&1 || rc=$?
    seconds=$((SECONDS - start))

    result=$(awk 'NR == 1 {print $1}' "$work/status" 2> /dev/null)
    verdict=FAIL
    if (( rc == 124 )); then
        note="timed out after $seconds s"
    elif [[ -z $result ]]; then
        note="gave no status, sby exit code $rc (see $log)"
    else
        case $expect in
            proof)
                note="not proved, sby status $result ($seconds s)"
                if [[ $result == PASS ]] && grep -q 'successful proof by k-induction' "$log"; then
                    note="proved by k-induction ($seconds s)"
                    verdict=PASS
                fi
                ;;
            cover)
                note="idle_edge not reached, sby status $result ($seconds s)"
                if [[ $result == PASS ]] && grep -q 'reached cover statement gate_test_pin_miter.idle_edge' "$log"; then
                    note="idle_edge reached ($seconds s)"
                    verdict=PASS
                fi
                ;;
            counterexample)
                note="no counterexample to rdata_equal, sby status $result ($seconds s)"
                if [[ $result == FAIL ]] && grep -q 'failed assertion gate_test_pin_miter.rdata_equal' "$log" \
                        && [[ -f $work/engine_0/trace.vcd ]]; then
                    step=$(grep -o 'failed assertion gate_test_pin_miter.rdata_equal .* step [0-9]*' "$log" | awk '{print $NF}' | head -n 1)
                    note="counterexample to rdata_equal at step $step, as required ($seconds s)"
                    verdict=PASS
                fi
                ;;
        esac
    fi
    echo "gate_test_pin: $name $note: $verdict"
    if [[ $verdict != PASS ]]; then
        status=1
    fi
done

if (( status )); then
    echo "gate_test_pin: FAIL"
    exit 1
fi
echo "gate_test_pin: PASS"
