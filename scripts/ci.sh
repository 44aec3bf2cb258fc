#!/usr/bin/env bash
# Continuous-integration checks. Each step runs even when an earlier one failed, and the
# summary line counts the steps.
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS="${THREADS:-4}"
JOBS="${JOBS:-6}"
OUT=build/ci
mkdir -p "$OUT"

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log="$OUT/$name.log"
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -25 "$log" | sed 's/^/   /'
  fi
  grep -h "^SIGNOFF " "$log" | sed 's/^/   /' || true
}

# the committed cases must be what the model generates
cases_current() {
  local window
  window=$(grep -v '^//' tests/cases/meta.hex | head -1)
  window=$((16#$window))
  rm -rf "$OUT/cases"
  python3 -m model.generate --window "$window" --out "$OUT/cases" || return 1
  local file
  for file in meta.hex workload/symbols.hex workload/expected.hex stress/symbols.hex stress/expected.hex \
              malformed/symbols.hex malformed/expected.hex malformed/counters.hex; do
    diff <(grep -v '^//' "tests/cases/$file") <(grep -v '^//' "$OUT/cases/$file") > /dev/null || {
      echo "tests/cases/$file differs from the generator's output"
      return 1
    }
  done
  echo "cases: all generated files match"
}

# the physical flow and coverage (from the RTL freeze on) run beside the simulation checks, on their own threads
flow_steps() {
  step engine-place make ci-engine-place THREADS="$THREADS"
  step early-engine signoff run signoff/pitta_engine.toml --early build/pitta_engine/5_global_place.odb --out "$OUT/engine-early"
  step top-synth make top-synth THREADS="$THREADS"
  step early-top signoff run signoff/pitta_idd.toml --early build/pitta_idd/1_synth.v --out "$OUT/top-early"
  step coverage-engine signoff run signoff/pitta_engine.toml --only coverage -j "$THREADS" --out "$OUT/engine-coverage"
  step coverage-top signoff run signoff/pitta_idd.toml --only coverage -j "$THREADS" --out "$OUT/top-coverage"
  echo "$passed $failed ${failures[*]}" > "$OUT/flow.result"
}
flow_steps > "$OUT/flow.txt" 2>&1 &
flow_pid=$!

step model-selftest python3 -m model.selftest
step cases-current cases_current
step bench-engine signoff run signoff/pitta_engine.toml --only lock,design,bench -j "$THREADS" --out "$OUT/engine-bench"
step bench-top signoff run signoff/pitta_idd.toml --only lock,design,bench -j "$THREADS" --out "$OUT/top-bench"
step mutants-engine signoff run signoff/pitta_engine.toml --only mutants -j "$JOBS" --out "$OUT/engine-mutants"
step mutants-top signoff run signoff/pitta_idd.toml --only mutants -j "$JOBS" --out "$OUT/top-mutants"
step own-checks-rtl make own-checks-rtl

wait "$flow_pid"
cat "$OUT/flow.txt"
if [[ -s "$OUT/flow.result" ]]; then
  read -r flow_passed flow_failed flow_failures < "$OUT/flow.result"
  passed=$((passed + flow_passed))
  failed=$((failed + flow_failed))
  if ((flow_failed)); then
    failures+=($flow_failures)
  fi
else
  failed=$((failed + 1))
  failures+=("flow-steps")
fi

if ((failed)); then
  echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
((failed == 0))
