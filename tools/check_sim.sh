#!/bin/bash
# ---------------------------------------------------------------
# check_sim.sh : Poppy runs for the scan and reset checks
# ---------------------------------------------------------------
# Usage: tools/check_sim.sh SOURCES_FILE TOP LOG [PLUSARG...]
# The run's exit status is returned, and its output goes to LOG.
set -u

sources=$1
top=$2
log=$3
shift 3

# Timing checks are off because the cell and SRAM models run without
# delays.
mkdir -p "$(dirname "$log")"
poppy sim -f "$sources" --top "$top" --threads 4 --build-threads 4 \
  --cache "$(dirname "$log")/cache" -nospecify "$@" > "$log" 2>&1
