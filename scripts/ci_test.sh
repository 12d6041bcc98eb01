#!/usr/bin/env bash
# ============================================================================
# ci_test.sh
# Checks run on every landing
# ============================================================================
set -u
cd "$(dirname "$0")/.."

export TMPDIR=/tmp

# Every make step uses the same thread count, which the stage stamps record
export THREADS=8
passed=0
failed=0
failures=()

# ----------------------------------------------------------------------------
# One step: a name and a command; a step fails on any non-zero exit
# ----------------------------------------------------------------------------
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local started=$SECONDS
  mkdir -p build/ci
  echo "== $name"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $((SECONDS - started)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAILED in $((SECONDS - started)) s, last lines of $log:"
    tail -n 25 "$log" | sed 's/^/   | /'
  fi
}

# A signoff run passes only on PARTIAL or PASS with exit 0
signoff_step() {
  local out=$1
  shift
  signoff run --out "$out" "$@" | tee "$out.txt"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && grep -Eq '^SIGNOFF (PASS|PARTIAL)' "$out.txt"
}

# ----------------------------------------------------------------------------
# Reference model and test cases
# ----------------------------------------------------------------------------
step model python3 model/test_model.py

# ----------------------------------------------------------------------------
# Function at both levels, beside the flow on its own cores
# ----------------------------------------------------------------------------
mkdir -p build/ci
(
  signoff_step build/ci/tile_function signoff/dcmp_tile.toml -j 4 --only lock,design,bench &&
  signoff_step build/ci/top_function signoff/dcmp_top.toml -j 6 --only lock,design,bench,mutants,coverage
) > build/ci/function_runs.log 2>&1 &
function_job=$!

# ----------------------------------------------------------------------------
# Tile flow through placement, floorplan targets, early sign-off. The top
# is synthesized against views of the placed tile, since CI routes nothing.
# ----------------------------------------------------------------------------
step tile_flow       make ci-flow
step floorplan_check make check-floorplan
step floorplan_bad   make check-floorplan-fails
step tile_early      make tile-early
step top_early       make top-early-synth VIEW_ODB=build/flow/dcmp_tile/placed.odb

step function wait "$function_job"
grep -E '^(PASS|FAIL|SIGNOFF)|fail ' build/ci/function_runs.log | sed 's/^/   | /'

# ----------------------------------------------------------------------------
# Ring reads of every tile, each word once
# ----------------------------------------------------------------------------
step read_once     make read-once

echo
echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
