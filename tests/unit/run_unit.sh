#!/bin/sh
# Build and run one unit testbench

set -e
unit=$1
seed=${2:-1}
depth=${3:-16}
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit/$unit-$depth-$seed
mkdir -p "$out"

gate="$root/rtl/dmp_clock_gate.sv $root/models/ICGx1_ASAP7_75t_R.v"
parameters=""
case $unit in
  lane)
    sources="$root/rtl/dmp_pkg.sv $gate $root/rtl/dmp_lane.sv $root/tests/unit/lane_tb.sv"
    python3 "$root/tests/unit/lane_vectors.py" "$out/vectors.txt" --seed "$seed"
    ;;
  rotator)
    sources="$root/rtl/dmp_pkg.sv $gate $root/models/fakeram_256x64.v $root/rtl/dmp_sram_256x64.sv
      $root/rtl/dmp_weight_store.sv $root/rtl/dmp_phase_queue.sv $root/rtl/dmp_rotation_path.sv
      $root/rtl/dmp_rotator.sv $root/rtl/dmp_regfile.sv $root/tests/unit/rotator_tb.sv"
    python3 "$root/tests/unit/rotator_vectors.py" "$out/vectors.txt" --seed "$seed"
    parameters="-GRF_DEPTH=$depth"
    ;;
  weight_store)
    sources="$root/models/fakeram_256x64.v $root/rtl/dmp_sram_256x64.sv $root/rtl/dmp_weight_store.sv
      $root/tests/unit/weight_store_tb.sv"
    ;;
  sram_model)
    sources="$root/models/fakeram_256x64.v $root/models/fakeram_256x128.v $root/rtl/dmp_sram_256x64.sv
      $root/rtl/dmp_sram_256x128.sv $root/tests/unit/sram_model_tb.sv"
    ;;
  *)
    echo "unknown unit $unit"
    exit 2
    ;;
esac

# compile
echo "$unit: compiling"
verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-UNUSEDPARAM \
  $parameters --top-module "${unit}_tb" -Mdir "$out/obj" $sources > "$out/compile.log" 2>&1 || {
  cat "$out/compile.log"
  echo FAIL
  exit 1
}

# run and look for the verdict
echo "$unit: running"
cd "$out"
"./obj/V${unit}_tb" +vectors=vectors.txt +verilator+seed+"$seed" | tee run.log
grep -q '^PASS$' run.log
