#!/bin/bash
# Trial T2: placement repair under a fanout bound of 50, then the flow's clock-tree and global-route stages.
# It starts from a release run's global placement (RELEASE_BUILD/results/5_1_global.odb) and writes to
# TRIAL_BUILD; the placement script is flow/place.tcl with the bound set before its repair_design.
# Usage: RELEASE_BUILD=... TRIAL_BUILD=... flow/trial_fanout_bound.sh
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
export PROJECT_ROOT=$root FLOW_BUILD=$TRIAL_BUILD THREADS=${THREADS:-3} MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7
mkdir -p $FLOW_BUILD/results $FLOW_BUILD/reports $FLOW_BUILD/logs
cp $RELEASE_BUILD/results/5_1_global.odb $FLOW_BUILD/results/
sed -e 's/^repair_design$/set_max_fanout 50 [current_design]\nrepair_design/' \
    -e "s|\[file join \[file dirname \[info script\]\] common.tcl\]|$root/flow/common.tcl|" \
    $root/flow/place.tcl > $FLOW_BUILD/place_fanout_bound.tcl
grep -q '^set_max_fanout 50' $FLOW_BUILD/place_fanout_bound.tcl || { echo "trial: the bound was not inserted"; exit 1; }
openroad -exit -no_init -threads $THREADS $FLOW_BUILD/place_fanout_bound.tcl > $FLOW_BUILD/logs/5_place.log 2>&1
openroad -exit -no_init -threads $THREADS $root/flow/cts.tcl > $FLOW_BUILD/logs/6_cts.log 2>&1
openroad -exit -no_init -threads $THREADS $root/flow/grt.tcl > $FLOW_BUILD/logs/7_grt.log 2>&1
