#!/bin/bash
# scan_hold_session.sh WORK_HOME STEM DATABASE [SPEF], from the repository's top: scan_hold_paths.tcl
# through the flow's run target on the results of variant m1 under WORK_HOME, which gets the table
# STEM.tsv and the log logs/asap7/porpoise_fec/m1/STEM.log
set -euo pipefail
if [ $# -lt 3 ] || [ $# -gt 4 ] || [ ! -f flow/route.mk ]; then
  echo "usage, from the repository's top: $0 WORK_HOME STEM DATABASE [SPEF]" >&2
  exit 2
fi
work=$(realpath "$1")
script=$(realpath "$(dirname "$0")")/scan_hold_paths.tcl
echo 1000 > /proc/self/oom_score_adj
HOLD_DB=$3 HOLD_SPEF=${4:-} HOLD_OUT=$work/$2.tsv \
  make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG=flow/route.mk WORK_HOME="$work" FLOW_VARIANT=m1 \
  NUM_CORES=4 DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*' \
  run RUN_SCRIPT="$script" RUN_LOG_NAME_STEM="$2"
