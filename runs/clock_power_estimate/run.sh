#!/bin/bash
# usage, from the repository's root: run.sh VARIANT DATABASE ACTIVITY [SPEF]
set -euo pipefail
if [ $# -lt 3 ] || [ ! -f flow/route.mk ]; then
  echo "usage, from the repository's root: $0 VARIANT DATABASE ACTIVITY [SPEF]" >&2
  exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
variant=$1
activity=$(realpath -e "$3")
export POWER_DATABASE=$2 POWER_ACTIVITY=$activity POWER_SPEF=${4:-}

echo 1000 > /proc/self/oom_score_adj
make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG=flow/route.mk \
  WORK_HOME="$PWD/build/power_estimate/porpoise_fec" FLOW_VARIANT="$variant" NUM_CORES=4 \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*' CORNERS=slow \
  run RUN_SCRIPT="$here/power_estimate.tcl" RUN_LOG_NAME_STEM=power_estimate

log=$PWD/build/power_estimate/porpoise_fec/logs/asap7/porpoise_fec/$variant/power_estimate.log
if ! grep -q "^power estimate: clock network:" "$log"; then
  echo "$0: no clock network figure in $log" >&2
  exit 1
fi
