#!/bin/sh
# Out-of-context place and route of scl_sequencer: ooc_sequencer.sh BUILD_DIR SEED
set -e

root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:?build folder}
seed=${2:?seed}
mkdir -p "$build"

yosys -q -l "$build/yosys.log" -p "
  read_verilog $root/rtl/scl_scheduler.v $root/rtl/scl_sequencer.v
  synth_ecp5 -top scl_sequencer -json $build/sequencer.json
  tee -q -o $build/stat.txt stat"

nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
  --json "$build/sequencer.json" \
  --pre-pack "$root/flow/ooc_sequencer.py" \
  --seed "$seed" \
  --report "$build/report_$seed.json" \
  --log "$build/nextpnr_$seed.log" \
  > /dev/null 2>&1 || status=$?

grep -E "Max frequency for clock|TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D" "$build/nextpnr_$seed.log" | tail -6
exit ${status:-0}
