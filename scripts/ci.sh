#!/usr/bin/env bash
# Landing checks: function sign-off, the bench with two multipliers, flow through placement,
# early sign-off, floorplan targets
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
names=()

step() {
    local name=$1
    shift
    echo "ci: $name"
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed"
    else
        failed=$((failed + 1))
        names+=("$name")
        echo "ci: $name FAILED"
        tail -n 30 "build/ci/$name.log"
    fi
}

# signoff prints SIGNOFF PARTIAL on success of a partial run and exits non-zero on FAIL
signoff_only() {
    local out=$1
    shift
    signoff run signoff/foe.toml "$@" --out "$out" | tee "$out.log"
    test "${PIPESTATUS[0]}" -eq 0 && grep -q "^SIGNOFF PARTIAL" "$out.log"
}

mkdir -p build/ci

step function signoff_only build/ci/function --only lock,design,bench,coverage,mutants
step bench_fft2 make bench FFT_MULTS=2
step place make place
step early signoff_only build/ci/early --early build/foe/5_place.odb
step floorplan make check_floorplan

echo "ci: ${names[*]:-none failed}"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
