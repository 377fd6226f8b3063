#!/bin/bash
# ============================================================================
# run_build.sh : scratch build of release 1.2 through the tree step
# ============================================================================
set -eo pipefail
[ $# -ge 1 ] || { echo "usage: run_build.sh NAME [PATCH]" >&2; exit 2; }
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
name=$1
patch=${2:-}
if [ -z "$patch" ] && [ -f "$here/$name.patch" ]; then
  patch=$here/$name.patch
fi
[ -z "$patch" ] || patch=$(readlink -f "$patch")
scratch=${SCRATCH:-$repo/build/clock_growth}
base=${BASE_COMMIT:-e58f6f5}
: "${PDK_ROOT:?set PDK_ROOT to the folder of the process kits}"
: "${FLOW_HOME:?set FLOW_HOME to the flow scripts folder}"
export PDK_ROOT FLOW_HOME
case $name in
  seed|probes|worktrees) echo "run_build.sh: $name is taken by the scratch folder" >&2; exit 2 ;;
esac
part=ihp-sg13g2/mhb_core/base

# ============================================================================
# Seed: release 1.2's synthesis and floorplan
# ============================================================================
# Made once. Its stage stamps match the digests that make computes at the
# base commit, so make starts every build at placement.
seed=$scratch/seed
if [ ! -d "$seed" ]; then
  : "${L9_BUILD:?set L9_BUILD to the build folder of release 1.2, for the seed}"
  release=$(cd "$L9_BUILD" && pwd)
  rm -rf "$seed.part"
  mkdir -p "$seed.part/stamps" "$seed.part/flow/results/$part" "$seed.part/flow/logs/$part" \
           "$seed.part/flow/reports/$part" "$seed.part/flow/objects/${part%/*}"
  cp -a "$release/synth" "$seed.part/"
  cp -a "$release"/stamps/synth.* "$release"/stamps/floorplan.* "$seed.part/stamps/"
  cp -a "$release/flow/results/$part"/{1_,2_}* "$seed.part/flow/results/$part/"
  cp -a "$release/flow/logs/$part"/{1_,2_}* "$seed.part/flow/logs/$part/"
  cp -a "$release/flow/reports/$part"/2_* "$seed.part/flow/reports/$part/"
  cp -a "$release/flow/objects/$part" "$seed.part/flow/objects/${part%/*}/"
  mv "$seed.part" "$seed"
fi

# ============================================================================
# Worktree at the base commit, with the build's patch
# ============================================================================
tree=$scratch/worktrees/$name
if [ ! -d "$tree" ]; then
  git -C "$repo" worktree prune
  git -C "$repo" worktree add -q --detach "$tree" "$base"
fi
git -C "$tree" reset -q --hard "$base"
[ -z "$patch" ] || git -C "$tree" apply "$patch"

# ============================================================================
# Placement and tree step
# ============================================================================
rm -rf "${scratch:?}/$name"
cp -a "$seed" "$scratch/$name"
ln -sfn "$scratch/$name" "$tree/build"
if ! { time make -C "$tree" cts THREADS="${THREADS:-4}"; } > "$scratch/$name/make.log" 2>&1; then
  tail -20 "$scratch/$name/make.log" >&2
  exit 1
fi
python3 "$here/summary.py" "$scratch/$name/flow/logs/$part/4_1_cts.log"
