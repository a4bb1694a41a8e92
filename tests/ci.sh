#!/usr/bin/env bash
# Continuous-integration checks; every step runs, and any failure fails the whole.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "--- $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name: FAIL"
  fi
}

# A signoff run passes here only with a verdict of PASS, OPEN or PARTIAL and no error.
signoff_step() {
  local log=$1
  shift
  mkdir -p "$(dirname "$log")"
  signoff run "$@" > "$log" 2>&1
  local status=$?
  cat "$log"
  [ $status -eq 0 ] && grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log"
}

tools() {
  local missing=0
  for tool in python3 yosys openroad sta verilator iverilog klayout signoff make git; do
    if ! command -v "$tool" > /dev/null; then
      echo "missing tool: $tool"
      missing=1
    fi
  done
  [ -n "${FLOW_HOME:-}" ] && [ -d "$FLOW_HOME/platforms/asap7" ] || { echo "FLOW_HOME has no asap7 platform"; missing=1; }
  [ $missing -eq 0 ]
}

cases_current() {
  python3 model/gen_cases.py > /dev/null && git diff --exit-code --stat -- tests/cases
}

# TOOLS AND GENERATED CASES
step tools tools
step cases cases_current
step model python3 tests/test_model.py
step ir-top python3 tests/test_ir_top.py
step ir-levels python3 tests/test_ir_levels.py
step virus python3 tests/test_virus.py
step scan-shift python3 tests/test_scan_shift.py

# FUNCTION
step xcheck bash tests/xcheck/run.sh
step signoff-shard signoff_step build/ci/shard_function.log signoff/orchid_shard.toml \
  --only lock,design,bench,coverage,mutants --out build/ci/shard_function
step signoff-top signoff_step build/ci/top_function.log signoff/orchid_top.toml \
  --only lock,design,bench,coverage,mutants --out build/ci/top_function

# FLOW TO GLOBAL PLACEMENT AND EARLY SIGN-OFF
step flow make ci-flow
step early-shard signoff_step build/ci/shard_early.log signoff/orchid_shard.toml \
  --early build/orchid_shard/5_place.odb --out build/ci/shard_early
step shard-views make shard-views SHARD_VIEW_STAGE=6_1_cts
step synth-top make synth LEVEL=orchid_top
step early-top signoff_step build/ci/top_early.log signoff/orchid_top.toml \
  --early build/orchid_top/1_synth.v --out build/ci/top_early

echo "failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
