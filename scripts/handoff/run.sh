#!/usr/bin/env bash
# Hand-off views of a finished flow variant: scripts/handoff/run.sh [variant]
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
variant=${1:-base}
results=$root/build/flow/results/ihp-sg13g2/trk/$variant
out=$root/build/handoff/$variant
cd "$root"

for input in 6_final.odb 6_final.gds 6_final.v 6_final.spef; do
  if [[ ! -s $results/$input ]]; then
    echo "handoff: missing $results/$input" >&2
    exit 1
  fi
done
rm -rf "$out"
mkdir -p "$out"

# LAYOUT, NETLIST, PARASITICS, CONSTRAINTS
cp "$results/6_final.gds" "$out/trk.gds"
cp "$results/6_final.v" "$out/trk.v"
cp "$results/6_final.spef" "$out/trk.spef"
cp constraints/trk_func.sdc constraints/trk_shift.sdc "$out/"

# TIMING VIEWS, ONE SESSION A CORNER
# Each corner reads the flow's extraction with its capacitance scaled as
# sign-off scales it (1.12 slow, 0.88 fast; see flow/rc.tcl).
for corner in slow typ fast; do
  case $corner in slow) scale=1.12 ;; fast) scale=0.88 ;; *) scale=1 ;; esac
  sed -e "s/^\*C_UNIT 1 PF/*C_UNIT $scale PF/" "$results/6_final.spef" > "$out/trk_$corner.spef"
  if ! grep -q "^\*C_UNIT $scale PF" "$out/trk_$corner.spef"; then
    echo "handoff: no capacitance unit to scale in $results/6_final.spef" >&2
    exit 1
  fi
  TRK_CORNER=$corner TRK_HANDOFF=$out TRK_ODB=$results/6_final.odb \
    TRK_SPEF=$out/trk_$corner.spef TRK_SDC=$root/constraints/trk_func.sdc \
    openroad -exit -no_splash -no_init -threads 4 scripts/handoff/views.tcl \
    > "$out/views_$corner.log" 2>&1 || { tail -n 20 "$out/views_$corner.log"; exit 1; }
  if [[ ! -s $out/trk_$corner.lib ]]; then
    echo "handoff: no timing view for $corner" >&2
    exit 1
  fi
done
if [[ ! -s $out/trk.lef ]]; then
  echo "handoff: no LEF abstract" >&2
  exit 1
fi

# LANE STAGES AND CLONES
sta -no_init -no_splash -exit scripts/stage_balance.tcl > "$out/lane_stages.txt"
cp doc/clones.rst "$out/"
ls -l "$out"
