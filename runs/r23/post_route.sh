#!/bin/bash
# After a hand ECO route: extraction, swaps round, final, in the code of worktree $CODE
set -euo pipefail
B=$1
CODE=${CODE:-/work/h4}
OR="openroad -no_init -no_splash -exit"
cd "$CODE"
t0=$(date +%s)
env BUILD=$B THREADS=12 SPEF_IN=5_2_eco.odb SPEF_OUT=5_2_eco.spef $OR flow/spef.tcl > $B/spef_eco.log 2>&1
t1=$(date +%s); echo "spef-eco $((t1-t0)) s"
env BUILD=$B THREADS=12 ECO_REPAIR=swaps ECO_IN=5_2_eco.odb ECO_SPEF=5_2_eco.spef ECO_OUT=5_5_eco_swaps.odb \
  ECO_SUMMARY=eco_swaps_summary.txt SDC=constraints/func.sdc $OR flow/eco.tcl > $B/eco_swaps.log 2>&1
t2=$(date +%s); echo "eco-swaps $((t2-t1)) s"
env BUILD=$B THREADS=12 FINAL_IN=5_5_eco_swaps.odb SDC=constraints/func.sdc $OR flow/final.tcl > $B/final.log 2>&1
t3=$(date +%s); echo "final $((t3-t2)) s"
cp /var/cache/zeq-r22/zeq/1_synth.v $B/
mkdir -p $B/reports && cp /var/cache/zeq-r22/zeq/reports/slices.txt $B/reports/
echo done
