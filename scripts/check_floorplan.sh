#!/usr/bin/env bash
# Usage: scripts/check_floorplan.sh DATABASE [placed|routed]
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
database=$(realpath "$1")
stage=${2:-placed}
netlist=$(dirname "$database")/1_2_yosys.v
for file in "$database" "$netlist"; do
  if [ ! -f "$file" ]; then
    echo "check_floorplan: $file is missing" >&2
    exit 1
  fi
done
exec "$root/flow/run.sh" run RUN_SCRIPT="$root/scripts/check_floorplan.tcl" \
  RUN_LOG_NAME_STEM=check_floorplan TRK_ODB="$database" TRK_STAGE="$stage" \
  TRK_SYNTH_NETLIST="$netlist"
