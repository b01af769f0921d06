#!/usr/bin/env bash
# ECO passes that turn a routed flow variant into the block that is signed off: flow/eco_passes.sh VARIANT
# Each pass is flow/eco.sh on the previous pass's variant, with the settings
# given here. The last pass writes VARIANT_eco, which make signoff checks.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
variant=$1

work=$root/build/flow
results=$work/results/ihp-sg13g2/trk

# A pass is redone when its inputs' content changes: the source variant's
# final database, the pass's settings, the flow scripts and constraints.
# After a pass, eco_pass.stamp in the ECO variant's results records them;
# a pass whose stamp matches and whose final database and GDS exist is
# skipped.
pass_stamp() {
  local source=$1
  shift
  {
    echo "source $source $(sha1sum < "$results/$source/6_final.odb" | cut -d' ' -f1)"
    echo "settings $*"
    (cd "$root" && sha1sum flow/config.mk flow/*.tcl flow/eco.sh flow/run.sh constraints/*)
  }
}

eco_pass() {
  local source=$1 target=$2
  shift 2
  if [[ ! -s $results/$source/6_final.odb ]]; then
    echo "eco pass: $source has no 6_final.odb" >&2
    exit 1
  fi
  local stamp
  stamp=$(pass_stamp "$source" "$@")
  if [[ -s $results/$target/6_final.odb && -s $results/$target/6_final.gds && -f $results/$target/eco_pass.stamp ]] \
      && [[ "$(cat "$results/$target/eco_pass.stamp")" == "$stamp" ]]; then
    echo "eco pass: $source -> $target up to date (eco_pass.stamp), skipped"
    return 0
  fi
  echo "eco pass: $source -> $target with $*"
  env "$@" bash "$root/flow/eco.sh" "$source" "$target"
  echo "$stamp" > "$results/$target/eco_pass.stamp"
}

# PASS 1
# Far sinks are left to the tree, gates with a slow output and weak drivers
# on long nets near the critical paths get stronger cells, the tree is
# trimmed under its cap, and SRAM output nets over 0.05 pF are split.
eco_pass "$variant" "${variant}_eco" NUM_CORES=8 ECO_PREFIX=eco ECO_FAR_SINKS=0 \
  ECO_GATE_SLEW=0.3 ECO_TREE_MAX=2.6 ECO_INSERTION_CAP=2.64 ECO_WEAK_SLEW=0.4 \
  ECO_WEAK_MARGIN=0.6 ECO_MACRO_CAP=0.05 ECO_TARGET=0.15 ECO_HOLD_MARGIN=0.05 \
  ECO_BOX_SPAN=300 ECO_ANTENNA_ROUNDS=6
