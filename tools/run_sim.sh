#!/bin/bash
# ---------------------------------------------------------------
# run_sim.sh : testbench runs in Poppy
# ---------------------------------------------------------------
# Usage: tools/run_sim.sh SOURCES_FILE LOG_DIR PERIOD_NS RUN...
# Each run leaves LOG_DIR/RUN.log and a line "RUN SECONDS" in LOG_DIR/times.
set -u

sources=$1
log_dir=$2
period_ns=$3
shift 3

mkdir -p "$log_dir"
: > "$log_dir/times"

# Timing checks are off because the RTL runs without delays, where the
# SRAM models' hold checks fire on every edge.
for run in "$@"; do
  start=$(date +%s.%N)
  poppy sim -f "$sources" --top hpe_tb --threads 1 --cache "$log_dir/cache" -nospecify \
    +test="$run" +period_ns="$period_ns" > "$log_dir/$run.log" 2>&1
  echo "exit $?" >> "$log_dir/$run.log"
  end=$(date +%s.%N)
  echo "$run $(echo "$end - $start" | bc)" >> "$log_dir/times"
done
