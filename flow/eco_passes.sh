#!/usr/bin/env bash
# ECO passes that turn a routed flow variant into the block that is signed off: flow/eco_passes.sh VARIANT
# Each pass is flow/eco.sh on the previous pass's variant, with the settings
# given here. The last pass writes VARIANT_eco, which make signoff checks.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
variant=$1

eco_pass() {
  local source=$1 target=$2
  shift 2
  echo "eco pass: $source -> $target with $*"
  env "$@" bash "$root/flow/eco.sh" "$source" "$target"
}

# PASS 1
# Far sinks are left to the tree, gates with a slow output and weak drivers
# on long nets near the critical paths get stronger cells, the tree is
# trimmed under its cap, and SRAM output nets over 0.05 pF are split.
eco_pass "$variant" "${variant}_eco" NUM_CORES=8 ECO_PREFIX=eco ECO_FAR_SINKS=0 \
  ECO_GATE_SLEW=0.3 ECO_TREE_MAX=2.6 ECO_INSERTION_CAP=2.64 ECO_WEAK_SLEW=0.4 \
  ECO_WEAK_MARGIN=0.6 ECO_MACRO_CAP=0.05 ECO_TARGET=0.15 ECO_HOLD_MARGIN=0.05 \
  ECO_BOX_SPAN=300 ECO_ANTENNA_ROUNDS=6
