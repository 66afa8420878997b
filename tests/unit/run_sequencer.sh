#!/bin/sh
# Build and run the sequencer testbench: once with every ready high, which must show no bubble, and once with random stalls

set -e
seed=${1:-1}
depth=${2:-16}
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit/sequencer-$depth-$seed
mkdir -p "$out"

sources="$root/rtl/dmp_pkg.sv $root/rtl/dmp_prg_count.sv $root/rtl/dmp_prg_queue.sv
  $root/rtl/dmp_window_planner.sv $root/rtl/dmp_job_issuer.sv $root/rtl/dmp_re_walker.sv
  $root/rtl/dmp_sequencer.sv $root/tests/unit/sequencer_tb.sv"

# vectors
echo "sequencer: writing vectors, seed $seed, depth $depth"
python3 "$root/tests/unit/sequencer_vectors.py" "$out/vectors.txt" --seed "$seed" --depth "$depth"

# compile
echo "sequencer: compiling"
verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-UNUSEDPARAM \
  -GRF_DEPTH="$depth" --top-module sequencer_tb -Mdir "$out/obj" $sources > "$out/compile.log" 2>&1 || {
  cat "$out/compile.log"
  echo FAIL
  exit 1
}

# run without and with stalls, and look for both verdicts
cd "$out"
echo "sequencer: running without stalls"
./obj/Vsequencer_tb +vectors=vectors.txt +stall=0 +verilator+seed+"$seed" | tee run.log
grep -q '^PASS$' run.log
echo "sequencer: running with stalls"
./obj/Vsequencer_tb +vectors=vectors.txt +stall=1 +verilator+seed+"$seed" | tee run_stall.log
grep -q '^PASS$' run_stall.log
