#!/bin/bash
# ============================================================================
# layout_run.sh : a layout script run with the flow's settings
# ============================================================================
set -eo pipefail
[ $# -ge 1 ] || { echo "usage: layout_run.sh SCRIPT.tcl" >&2; exit 2; }
here=$(cd "$(dirname "$0")" && pwd)
repo=${REPO:-$(cd "$here/../.." && pwd)}
: "${PDK_ROOT:?set PDK_ROOT to the folder of the process kits}"
: "${FLOW_HOME:?set FLOW_HOME to the flow scripts folder}"
export PDK_ROOT FLOW_HOME

tool_setting() {
  printf 'include tools/tools.mk\n$(info $(%s))\nnothing: ; @:\n' "$1" |
    make -s --no-print-directory -C "$repo" -f - nothing
}

command=$(tool_setting LAYOUT_RUN)
eval "flow_vars=($(tool_setting FLOW_TOOL_VARS))"
eval "$(make -s --no-print-directory -C "$repo" -f "$here/flow_settings.mk" exports "${flow_vars[@]}")"
exec $command "$@"
