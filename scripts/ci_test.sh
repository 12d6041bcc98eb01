#!/usr/bin/env bash
# ============================================================================
# ci_test.sh
# Checks run on every landing
# ============================================================================
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
export TMPDIR=/tmp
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
  signoff run -j "$THREADS" --out "$out" "$@" | tee "$out.txt"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && grep -Eq '^SIGNOFF (PASS|PARTIAL)' "$out.txt"
}

# ----------------------------------------------------------------------------
# Reference model and test cases
# ----------------------------------------------------------------------------
step model python3 model/test_model.py

# ----------------------------------------------------------------------------
# Function: lock, design and bench at both levels, then mutants
# ----------------------------------------------------------------------------
step signoff_tile_function signoff_step build/ci/tile_function signoff/dcmp_tile.toml --only lock,design,bench
step signoff_top_function  signoff_step build/ci/top_function  signoff/dcmp_top.toml  --only lock,design,bench,mutants

# ----------------------------------------------------------------------------
# Flow through global placement, floorplan targets, early sign-off
# ----------------------------------------------------------------------------
step tile_flow       make THREADS="$THREADS" ci-flow
step floorplan_check make check-floorplan
step floorplan_bad   make check-floorplan-fails
step tile_early      make THREADS="$THREADS" tile-early
step top_early       make THREADS="$THREADS" top-early

echo
echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
