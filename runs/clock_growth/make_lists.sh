#!/bin/bash
# ============================================================================
# make_lists.sh : places of L9's spares for the probes
# ============================================================================
set -eo pipefail
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
: "${L9_BUILD:?set L9_BUILD to the build folder of release 1.2}"
logs=${PROBE_LOGS:-${SCRATCH:-$repo/build/clock_growth}/probes}
database=$(cd "$L9_BUILD" && pwd)/flow/results/ihp-sg13g2/mhb_core/base/3_place.odb
mkdir -p "$logs"

DATABASE=$database LIST=$logs/l9_spares.list \
  "$here/layout_run.sh" "$here/list_spares.tcl" > "$logs/lists.log" 2>&1
DATABASE=$database LIST=$logs/l9_spare_flops.list FLOPS=1 \
  "$here/layout_run.sh" "$here/list_spares.tcl" >> "$logs/lists.log" 2>&1
wc -l "$logs/l9_spares.list" "$logs/l9_spare_flops.list"
