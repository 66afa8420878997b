#!/bin/sh
# Staging store sweep: directed unit benches

set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/overflow_faults
mkdir -p "$out"
rtl=${OVERFLOW_RTL_DIR:-$root/rtl}
[ -f "$rtl/dmp_staging_store.sv" ] || { echo "overflow-faults: no staging store in $rtl"; exit 1; }
echo "overflow-faults: RTL from $rtl"
sources="$rtl/dmp_pkg.sv $rtl/dmp_clock_gate.sv $root/models/ICGx1_ASAP7_75t_R.v $rtl/dmp_staging_store.sv"
failed=0

# build and run each bench
for bench in sweep_race end_word; do
  echo "overflow-faults: building ${bench}_tb"
  verilator --binary --timing --assert --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-UNUSEDPARAM \
    --top-module ${bench}_tb -Mdir "$out/$bench" $sources "$root/tests/whitebox/${bench}_tb.sv" > "$out/$bench.build.log" 2>&1 \
    || { grep %Error "$out/$bench.build.log" | head; exit 1; }
done

echo "overflow-faults: sweep and merge in one cycle"
"$out/sweep_race/Vsweep_race_tb" +verilator+error+limit+100 > "$out/sweep_race.log" 2>&1 || true
grep "ERROR\|PASS\|FAIL\|drained word" "$out/sweep_race.log"
grep -q "^PASS" "$out/sweep_race.log" || failed=$((failed + 1))

echo "overflow-faults: window end in RE 1 and in RE 0"
for args in "" +re0_end; do
  "$out/end_word/Vend_word_tb" +verilator+error+limit+100 $args > "$out/end_word$args.log" 2>&1 || true
  grep "^end RE" "$out/end_word$args.log"
done
grep -q "word 2 written with" "$out/end_word.log" || failed=$((failed + 1))
grep -q "word 2 never written" "$out/end_word+re0_end.log" || failed=$((failed + 1))

if [ $failed -eq 0 ]; then echo "overflow-faults: PASS"; else echo "overflow-faults: FAIL ($failed benches)"; exit 1; fi
