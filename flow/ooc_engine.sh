#!/bin/sh
# Out-of-context place and route of scl_engine: ooc_engine.sh BUILD_DIR SEED [heap|static]
set -e

root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:?build folder}
seed=${2:?seed}
mkdir -p "$build"

# Synthesis, shared by the seeds of one build folder
if [ ! -f "$build/engine.json" ] || [ -n "$(find "$root/rtl" -name 'scl_engine*.v' -newer "$build/engine.json")" ]; then
  yosys -q -l "$build/yosys.log" -p "
    read_verilog $root/rtl/scl_engine_ram.v $root/rtl/scl_engine_lane.v $root/rtl/scl_engine.v
    synth_ecp5 -top scl_engine -json $build/engine.json
    tee -q -o $build/stat.txt stat"
fi

# Place and route at 120 MHz, I/O left unplaced
placer=${3:-heap}
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
  --json "$build/engine.json" \
  --pre-pack "$root/flow/ooc_engine.py" \
  --placer "$placer" \
  --seed "$seed" \
  --report "$build/report_${placer}_$seed.json" \
  --log "$build/nextpnr_${placer}_$seed.log" \
  > /dev/null 2>&1 || status=$?

grep "Max frequency for clock" "$build/nextpnr_${placer}_$seed.log" | tail -1
exit ${status:-0}
