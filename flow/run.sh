#!/usr/bin/env bash
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
make -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/config.mk" WORK_HOME="$root/build/flow" NUM_CORES="${NUM_CORES:-8}" "$@"
