#!/usr/bin/env bash
# Flow through placement with its checks, the early sign-off and the
# floorplan check. Any failure stops CI.
set -euo pipefail
cd "$(dirname "$0")/.."

export NUM_CORES=8
work=build/flow
results=$work/results/ihp-sg13g2/trk/base
logs=$work/logs/ihp-sg13g2/trk/base
placed=$results/3_place.odb

# FLOW
rm -rf $work/results/ihp-sg13g2/trk/base $work/logs/ihp-sg13g2/trk/base \
  $work/reports/ihp-sg13g2/trk/base $work/objects/ihp-sg13g2/trk/base
start=$SECONDS
flow/run.sh place
echo "flow through placement: $(( (SECONDS - start) / 60 )) min $(( (SECONDS - start) % 60 )) s"

# CONSTRAINTS, MACROS AND SUPPLIES
flow/run.sh run RUN_SCRIPT="$PWD/flow/checks.tcl" RUN_LOG_NAME_STEM=checks \
  TRK_ODB="$PWD/$placed" \
  TRK_MODE_SDC="$PWD/constraints/trk_func.sdc $PWD/constraints/trk_shift.sdc"
# The timer only warns about a name that matches nothing.
if grep -E '\[WARNING STA-[0-9]+\].*(not found|no valid objects)' $logs/*.log; then
  echo "flow: a constraint matches nothing" >&2
  exit 1
fi

# TIMING AT PLACEMENT
flow/run.sh run RUN_SCRIPT="$PWD/flow/timing.tcl" RUN_LOG_NAME_STEM=timing \
  TRK_ODB="$PWD/$placed"

# EARLY SIGN-OFF
signoff run signoff/trk.toml --early $placed

# FLOORPLAN
scripts/check_floorplan.sh $placed placed
