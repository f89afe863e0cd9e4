#!/bin/bash
# ---------------------------------------------------------------
# run.sh : build and run every testbench run in both simulators
# ---------------------------------------------------------------
# Usage: tb/run.sh [RUN...]   (default: every run)
set -u
cd "$(dirname "$0")/.."

runs=${*:-workload backpressure tvalid_wait settings reset_core reset_apb reset_jtag apb_results bist bad_frames tilt_sweep dark_jtag pad_spacing apb_reset_cross bist_poll}
period_ns=8.47
build=${TB_BUILD:-build/tb}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# Sources
mkdir -p $build/verilator $build/sim
sources=$build/sources.f
if [ -f rtl/files.f ]; then
  grep -v '^\s*\(#\|//\|$\)' rtl/files.f > $sources
else
  ls rtl/common/*.sv rtl/part/*.sv rtl/top/*.sv > $sources
fi
cat >> $sources <<LIST
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
tb/sram_1p_fault_model.sv
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
LIST
ls tb/*.sv | grep -v 'sram_1p_fault_model\|part_reset_tb\|part_gates_tb' >> $sources

# A run passes when its last bench line is BENCH PASS, nothing reported an
# error and the simulator exited with 0.
passed=0
failed=0
judge() {
  local simulator=$1 run=$2 log=$3 seconds=$4 last
  last=$(grep -v '^- \|warning:\|^exit \|^\s*$' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && grep -q '^exit 0$' "$log" \
     && ! grep -q 'BENCH FAIL\|%Error\|^ERROR\|Assertion failed\|%Fatal' "$log"; then
    passed=$((passed + 1))
    printf '%-10s %-14s pass  %6.1f s\n' "$simulator" "$run" "$seconds"
  else
    failed=$((failed + 1))
    printf '%-10s %-14s FAIL  %6.1f s  %s\n' "$simulator" "$run" "$seconds" "$log"
  fi
}

# Verilator
if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -j 4 \
     --top-module hpe_tb -Mdir $build/verilator -f $sources -o hpe_tb > $build/verilator/build.log 2>&1; then
  for run in $runs; do
    start=$(date +%s.%N)
    $build/verilator/hpe_tb +test=$run +period_ns=$period_ns > $build/verilator/$run.log 2>&1
    echo "exit $?" >> $build/verilator/$run.log
    end=$(date +%s.%N)
    judge verilator $run $build/verilator/$run.log "$(echo "$end - $start" | bc)"
  done
else
  echo "verilator build failed, see $build/verilator/build.log"
  for run in $runs; do
    failed=$((failed + 1))
  done
fi

# Simulator
tools/run_sim.sh $sources $build/sim $period_ns $runs
for run in $runs; do
  seconds=$(awk -v run=$run '$1 == run { print $2 }' $build/sim/times)
  judge simulator $run $build/sim/$run.log "${seconds:-0}"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
