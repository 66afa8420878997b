#!/bin/sh
# Build and run the soft-bit path testbench: crossbar, soft-bit buffer and output

set -e
seed=${1:-1}
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit/softbit
mkdir -p "$out"

sources="$root/rtl/dmp_pkg.sv $root/rtl/dmp_clock_gate.sv $root/models/ICGx1_ASAP7_75t_R.v
  $root/models/fakeram_256x128.v $root/rtl/dmp_sram_256x128.sv $root/rtl/dmp_crossbar.sv
  $root/rtl/dmp_staging_store.sv $root/rtl/dmp_window_table.sv $root/rtl/dmp_write_queue.sv
  $root/rtl/dmp_softbit.sv $root/rtl/dmp_output.sv $root/tests/unit/softbit_tb.sv"

# vectors
echo "softbit: writing vectors, seed $seed"
python3 "$root/tests/unit/softbit_vectors.py" "$out/vectors" --seed "$seed"

# compile
echo "softbit: compiling"
verilator --binary --timing --assert --timescale 1ns/1ps -j 2 -O2 -Wno-fatal -Wno-UNUSEDPARAM \
  --top-module softbit_tb -Mdir "$out/obj" $sources > "$out/compile.log" 2>&1 || {
  cat "$out/compile.log"
  echo FAIL
  exit 1
}

# run and look for the verdict
echo "softbit: running"
cd "$out"
"./obj/Vsoftbit_tb" +vectors=vectors +verilator+seed+"$seed" | tee run.log
grep -q '^PASS$' run.log
