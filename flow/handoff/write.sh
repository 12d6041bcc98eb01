#!/usr/bin/env bash
# ============================================================================
# write.sh
# Hand-off views of one level from its final database
# ============================================================================
#
# write.sh ODB GDS OUT JOBS MACRO_LIBS FUNC_SDC SHIFT_SDC
set -euo pipefail

odb=$1
gds=$2
out=$3
jobs=$4
macro_libs=$5
func_sdc=$6
shift_sdc=$7

block=$(basename "$out")
mkdir -p "$out/logs"
rm -f "$out"/*.lib "$out"/*.spef "$out"/*.sdc "$out"/*.lef "$out"/*.v "$out"/*.gds "$out"/logs/*

# Commit of these scripts, marked when the tree differs from it
commit=$(git rev-parse --short HEAD)
git diff --quiet HEAD -- . || commit="$commit, modified"
echo "$commit" > "$out/logs/commit"

session() {
  local log=$1
  shift
  if ! env "$@" HANDOFF_ODB="$odb" HANDOFF_DIR="$out" HANDOFF_MACRO_LIBS="$macro_libs" \
       openroad -no_splash -threads 1 -exit flow/handoff/views.tcl > "$out/logs/$log" 2>&1; then
    echo "write.sh: session $log failed" >&2
    tail -n 5 "$out/logs/$log" >&2
    return 1
  fi
}
export -f session
export odb out macro_libs

# Liberty and SPEF, one corner a session
printf '%s\n' slow typical fast \
  | xargs -P "$jobs" -I{} bash -c 'session {}.log HANDOFF_CORNER={} HANDOFF_SDC='"$func_sdc"

# Constraints as read, from the slow corner's parasitics
printf '%s\n' "func $func_sdc" "shift $shift_sdc" \
  | xargs -P "$jobs" -L1 bash -c 'session "$0.log" HANDOFF_CORNER=slow HANDOFF_MODE="$0" HANDOFF_SDC="$1"'

cp "$gds" "$out/$block.gds"
