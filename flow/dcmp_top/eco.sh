#!/usr/bin/env bash
# ============================================================================
# eco.sh
# Routed ECO round of the top in its own flow variant
# ============================================================================
#
# eco.sh BASE_RESULTS ECO_RESULTS SCRIPT ORFS_MAKE...
set -euo pipefail

base=$1
eco=$2
script=$3
shift 3

mkdir -p "$eco"
cp "$base/6_final.odb" "$eco/eco_input.odb"
cp "$base/6_final.sdc" "$eco/eco_input.sdc"
cp "$base/6_final.sdc" "$eco/6_1_fill.sdc"
cp "$base/6_final.sdc" "$eco/5_route.sdc"
cp "$base/6_final.spef" "$eco/eco_input.spef"
rm -f "$eco/6_1_fill.odb" "$eco/6_final.odb" "$eco/6_final.gds" "$eco/6_final.v"

"$@" run RUN_SCRIPT="$(pwd)/$script" RUN_LOG_NAME_STEM=6_0_eco
"$@" do-6_final.sdc do-6_report do-gds
