#!/bin/bash
# ---------------------------------------------------------------
# run_unit.sh : one unit bench run in Poppy
# ---------------------------------------------------------------
# Usage: tools/run_unit.sh LOG_DIR TOP RUN FILE...
# RUN is "default", or plusargs (+name=value) and parameters of TOP
# (NAME=value) joined by commas.
set -u

log_dir=$1
top=$2
run=$3
shift 3

# Plusargs and parameters
options=()
if [ "$run" != default ]; then
  IFS=',' read -r -a words <<< "$run"
  for word in "${words[@]}"; do
    case $word in
      +*)  options+=("$word") ;;
      *=*) options+=(-G "$word") ;;
      *)   echo "run_unit.sh: '$word' in run '$run' is neither +plusarg nor NAME=value"; exit 1 ;;
    esac
  done
fi

mkdir -p "$log_dir"
log=$log_dir/$(echo "$run" | sed 's/^+//; s/,+/,/g; s/=/-/g; s/,/_/g').log

# Timing checks are off because the RTL runs without delays, where the
# SRAM models' hold checks fire on every edge.
start=$(date +%s.%N)
poppy sim "$@" --top "$top" --threads 1 --cache "$log_dir/cache" -nospecify "${options[@]}" > "$log" 2>&1
status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)

# A run passes when the simulator exits with 0, its last line ends in
# PASS and no line reports an error or a failure.
last=$(grep -v 'warning:\|^\s*$' "$log" | tail -n 1)
if [ $status -eq 0 ] && [[ $last == *PASS ]] \
   && ! grep -q 'FAIL\|^ERROR\|^FATAL\|Assertion failed' "$log"; then
  verdict=pass
else
  verdict=FAIL
fi
printf '%-18s %-34s %-4s %6.1f s  exit %d\n' "$top" "$run" $verdict "$seconds" $status
[ $verdict = pass ]
