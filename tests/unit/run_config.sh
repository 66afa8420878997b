#!/bin/sh
# Build and run the configuration testbench: register port, crossing, resets of each domain and registers

set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit/config
mkdir -p "$out"

sources="$root/rtl/dmp_pkg.sv $root/rtl/dmp_clock_gate.sv $root/models/ICGx1_ASAP7_75t_R.v
  $root/rtl/dmp_reset_sync.sv $root/rtl/dmp_sync.sv $root/rtl/dmp_context.sv $root/rtl/dmp_regport.sv
  $root/rtl/dmp_registers.sv $root/rtl/dmp_config.sv $root/tests/unit/config_tb.sv"

# compile
echo "config: compiling"
verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-UNUSEDPARAM \
  --top-module config_tb -Mdir "$out/obj" $sources > "$out/compile.log" 2>&1 || {
  cat "$out/compile.log"
  echo FAIL
  exit 1
}

# run and look for the verdict
echo "config: running"
cd "$out"
./obj/Vconfig_tb | tee run.log
grep -q '^PASS$' run.log
