#!/usr/bin/env bash
# Scripted ECO on a finished variant: flow/eco.sh SOURCE_VARIANT ECO_VARIANT [finish|antenna]
# With 'finish', an ECO variant whose detailed route wrote
# 6_0_eco_routed.odb resumes from there (flow/eco_finish.tcl).
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
source_variant=$1
eco_variant=$2
mode=${3:-full}
work=$root/build/flow

# With 'antenna', ECO_VARIANT is made a copy of SOURCE_VARIANT, a finished
# ECO variant, and its 6_1_fill.odb gets more antenna rounds
# (flow/eco_finish.tcl; ECO_ANTENNA_ROUNDS, default 3).
if [[ $mode == antenna ]]; then
  if [[ ! -s $work/results/ihp-sg13g2/trk/$source_variant/6_1_fill.odb ]]; then
    echo "eco: $source_variant has no routed 6_1_fill.odb" >&2
    exit 1
  fi
  for folder in results logs objects reports; do
    rm -rf "$work/$folder/ihp-sg13g2/trk/$eco_variant"
    mkdir -p "$work/$folder/ihp-sg13g2/trk/$eco_variant"
    cp -a "$work/$folder/ihp-sg13g2/trk/$source_variant/." "$work/$folder/ihp-sg13g2/trk/$eco_variant/"
  done
  rm -f "$work/results/ihp-sg13g2/trk/$eco_variant"/6_final.* "$work/logs/ihp-sg13g2/trk/$eco_variant"/6_report.log
  ECO_FINISH_FROM=6_1_fill.odb "$root/flow/run.sh" run FLOW_VARIANT="$eco_variant" RUN_SCRIPT="$root/flow/eco_finish.tcl" RUN_LOG_NAME_STEM=6_0_eco_antenna
  "$root/flow/run.sh" do-6_final.sdc do-6_report do-gds FLOW_VARIANT="$eco_variant"
  exit 0
fi

if [[ $mode == finish ]]; then
  if [[ ! -s $work/results/ihp-sg13g2/trk/$eco_variant/6_0_eco_routed.odb ]]; then
    echo "eco: $eco_variant has no routed 6_0_eco_routed.odb" >&2
    exit 1
  fi
  rm -f "$work/results/ihp-sg13g2/trk/$eco_variant"/6_final.* "$work/logs/ihp-sg13g2/trk/$eco_variant"/6_report.log
  "$root/flow/run.sh" run FLOW_VARIANT="$eco_variant" RUN_SCRIPT="$root/flow/eco_finish.tcl" RUN_LOG_NAME_STEM=6_0_eco_finish
  "$root/flow/run.sh" do-6_final.sdc do-6_report do-gds FLOW_VARIANT="$eco_variant"
  exit 0
fi

if [[ ! -s $work/results/ihp-sg13g2/trk/$source_variant/6_1_fill.odb ]]; then
  echo "eco: $source_variant has no routed 6_1_fill.odb" >&2
  exit 1
fi
for folder in results logs objects reports; do
  rm -rf "$work/$folder/ihp-sg13g2/trk/$eco_variant"
  mkdir -p "$work/$folder/ihp-sg13g2/trk/$eco_variant"
  cp -a "$work/$folder/ihp-sg13g2/trk/$source_variant/." "$work/$folder/ihp-sg13g2/trk/$eco_variant/"
done
rm -f "$work/results/ihp-sg13g2/trk/$eco_variant"/6_final.* "$work/logs/ihp-sg13g2/trk/$eco_variant"/6_report.log

"$root/flow/run.sh" run FLOW_VARIANT="$eco_variant" RUN_SCRIPT="$root/flow/eco.tcl" RUN_LOG_NAME_STEM=6_0_eco
"$root/flow/run.sh" do-6_final.sdc do-6_report do-gds FLOW_VARIANT="$eco_variant"
