#!/bin/bash
# ============================================================================
# run_probe.sh : the tree step alone on a release build
# ============================================================================
set -eo pipefail
[ $# -ge 2 ] || { echo "usage: run_probe.sh NAME BUILD_FOLDER [EDIT.tcl]" >&2; exit 2; }
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
name=$1
build=$(cd "$2" && pwd)
edit=${3:+$here/$3}
logs=${PROBE_LOGS:-${SCRATCH:-$repo/build/clock_growth}/probes}
results=$build/flow/results/ihp-sg13g2/mhb_core/base
objects=$build/flow/objects/ihp-sg13g2/mhb_core/base

[ -f "$results/3_place.odb" ] || { echo "run_probe.sh: no placed database in $build" >&2; exit 2; }
[ -z "$edit" ] || [ -f "$edit" ] || { echo "run_probe.sh: no edit $edit" >&2; exit 2; }
mkdir -p "$logs"

# Edits read their own settings from the environment.
DATABASE=$results/3_place.odb SDC=$results/3_place.sdc \
RULES_FILE=${RULES_FILE:-$objects/manufacturing_rules.tcl} EDIT=$edit \
THREADS=${THREADS:-4} \
  "$here/layout_run.sh" "$here/tree_step.tcl" > "$logs/$name.log" 2>&1
python3 "$here/summary.py" "$logs/$name.log"
