#!/usr/bin/env bash
# The project's test command: sign-off's function checks, the model's tests,
# the layout flow through placement with its checks, and the scan shift,
# scan capture and reset simulations. Every step runs, and the last line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
function_threads=${FUNCTION_THREADS:-4}
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name, see $out/$name.log"
    tail -20 "$out/$name.log"
  fi
}

# Sign-off's bench, mutant and coverage checks of the 4K120 part, and the
# bench of the 4K144 part, run beside the layout flow.
echo "== function (in the background)"
signoff run signoff/guillemot_saq.toml --only lock,design,bench,mutants,coverage -j "$function_threads" \
  --out "$out/function" > "$out/function.log" 2>&1 &
function_pid=$!

step lock signoff lock
step model python3 -m pytest -q model
step check-part make check-part
step check-part-bad make check-part-bad
step check-part-4k144 make check-part PART=4k144
step check-part-4k144-bad make check-part-bad PART=4k144

# the 4K120 part, with the bad twins of the project's own checks
step synth make synth THREADS="$threads"
step gated-share make gated-share
step gated-share-bad make gated-share-bad
step equiv make equiv THREADS="$threads"
step place make place THREADS="$threads"
step equiv-place make equiv-place THREADS="$threads"
step check-floorplan make check-floorplan
step check-floorplan-bad make check-floorplan-bad
step revision-cells make revision-cells
step revision-cells-bad make revision-cells-bad
step spare-coverage make spare-coverage
step spare-coverage-bad make spare-coverage-bad
step early make early THREADS="$threads"
step scan-sim make scan-sim
step scan-sim-bad make scan-sim-bad
step capture-sim make capture-sim CAPTURE_PATTERNS=8
step capture-sim-bad make capture-sim-bad CAPTURE_PATTERNS=8
step reset-sim make reset-sim
step reset-sim-bad make reset-sim-bad
step vectors make vectors
step vectors-bad make vectors-bad
step bench-bad make bench-bad
step gating-sim make gating-sim
step gating-sim-bad make gating-sim-bad

# the 4K144 part: its bench, placement and the same layout checks
echo "== function-4k144 (in the background)"
signoff run signoff/guillemot_saq_4k144.toml --only lock,design,bench -j "$function_threads" \
  --out "$out/function-4k144" > "$out/function-4k144.log" 2>&1 &
function_4k144_pid=$!

step synth-4k144 make synth PART=4k144 THREADS="$threads"
step equiv-4k144 make equiv PART=4k144 THREADS="$threads"
step place-4k144 make place PART=4k144 THREADS="$threads"
step equiv-place-4k144 make equiv-place PART=4k144 THREADS="$threads"
step check-floorplan-4k144 make check-floorplan PART=4k144
step revision-cells-4k144 make revision-cells PART=4k144
step spare-coverage-4k144 make spare-coverage PART=4k144
step early-4k144 make early PART=4k144 THREADS="$threads"
step reset-sim-4k144 make reset-sim PART=4k144
step gating-sim-4k144 make gating-sim PART=4k144

background() {
  local name=$1
  local pid=$2
  echo "== $name"
  if wait "$pid"; then
    passed=$((passed + 1))
    echo "pass $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name, see $out/$name.log"
  fi
  tail -8 "$out/$name.log"
}

background function "$function_pid"
background function-4k144 "$function_4k144_pid"

[ ${#failures[@]} -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
