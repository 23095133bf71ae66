#!/bin/sh
# Build and run the register slave unit testbench
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/regs/sim
mkdir -p "$out"

sources="$root/tb/unit/regs/bgs_regs_tb.sv $root/tb/unit/regs/bgs_sync_random.v
  $root/rtl/bgs_regs.v $root/rtl/bgs_regs_ahb.v $root/rtl/bgs_regs_core.v
  $root/rtl/bgs_regs_set.v $root/rtl/bgs_regs_event.v
  $root/rtl/bgs_reset_sync.v $root/rtl/bgs_clock_gate.v
  $root/tb/models/sky130_fd_sc_hd__sdlclkp_4.v"

if [ "${SIM:-verilator}" = icarus ]; then
  echo "building with Icarus"
  iverilog -g2012 -s bgs_regs_tb -o "$out/bgs_regs_tb.vvp" $sources
  run="vvp -n $out/bgs_regs_tb.vvp"
else
  echo "building with Verilator"
  verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module bgs_regs_tb --Mdir "$out" -o bgs_regs_tb $sources > "$out/build.log" 2>&1 \
    || { cat "$out/build.log"; exit 1; }

  # Start every flop at a random value, as at power-up, so that the flops
  # without a reset differ from seed to seed
  run="$out/bgs_regs_tb +verilator+quiet +verilator+rand+reset+2"
fi

for seed in ${SEEDS:-1 2 3 4 5 6 7 8}; do
  echo "running seed $seed"
  $run +seed=$seed +verilator+seed+$seed > "$out/seed$seed.log"
  grep -E "longest|FAIL|PASS" "$out/seed$seed.log"
  grep -q "^BENCH PASS" "$out/seed$seed.log"
done
