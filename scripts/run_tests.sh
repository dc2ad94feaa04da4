#!/usr/bin/env bash
# The project's test command: sign-off's function checks, the model's tests,
# the layout flow through placement with its checks, and the scan and reset
# simulations. Every step runs, and the last line counts them.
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

# Sign-off's bench and mutant checks of both releases run beside the layout
# flow. Release 1.1's sources are the patched copy under build/eco.
echo "== function (in the background)"
signoff run signoff/guillemot_saq.toml --only lock,design,bench,mutants,coverage -j "$function_threads" \
  --out "$out/function" > "$out/function.log" 2>&1 &
function_pid=$!
echo "== function-1.1 (in the background)"
make eco-src > "$out/eco-src.log" 2>&1
signoff run signoff/guillemot_saq_eco.toml --only lock,design,bench,mutants,coverage -j "$function_threads" \
  --out "$out/function-1.1" > "$out/function-1.1.log" 2>&1 &
function_eco_pid=$!

step lock signoff lock
step model python3 -m pytest -q model
step synth make synth THREADS="$threads"
step equiv make equiv THREADS="$threads"
step place make place THREADS="$threads"
step equiv-place make equiv-place THREADS="$threads"
step check-floorplan make check-floorplan
step check-floorplan-bad make check-floorplan-bad
step early make early THREADS="$threads"
step scan-sim make scan-sim
step scan-sim-bad make scan-sim-bad
step reset-sim make reset-sim
step reset-sim-bad make reset-sim-bad
step model-1.1 python3 -m pytest -q build/eco/src/model
step vectors-1.1 make eco-vectors
step vectors-1.1-bad make eco-vectors-bad
step bench-1.1-on-1.0 make eco-sim-1.0 THREADS="$threads"
step bench-1.1-bad make eco-sim-bad THREADS="$threads"
step reset-sim-1.1 make eco-reset-sim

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
background function-1.1 "$function_eco_pid"

[ ${#failures[@]} -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
