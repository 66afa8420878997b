#!/bin/sh
# Equivalence of a flow netlist with the RTL
# Usage: tools/equiv.sh NETLIST FOLDER
# Settings come from the environment: DESIGN, RTL_FILES, RTL_PARAMETERS, LIB_FILES, MACRO_NAMES, SYNTH_DIR,
# THREADS, EQUIV_SECONDS.
set -e
netlist=$1
folder=$(realpath -m "$2")

# Run in the real folder, with the inputs one folder below, as the checker asks
rm -rf "$folder"
mkdir -p "$folder/in"

# Write the RTL as reference, without the scan outputs that only the netlist drives
echo "equiv: reference of the RTL"
libs=""
for lib in $LIB_FILES; do
  libs="$libs --lib $lib"
done
parameters=""
for parameter in $RTL_PARAMETERS; do
  parameters="$parameters -G $parameter"
done
gatesyn ref --top "$DESIGN" $libs $parameters --remove-port scan_out --threads "$THREADS" \
  --findings "$folder/in/findings.txt" -o "$folder/in/ref.v" $RTL_FILES > "$folder/ref.log" 2>&1 \
  || { tail -20 "$folder/ref.log"; exit 1; }

# Copy the netlist with the scan outputs as inner wires
echo "equiv: netlist $netlist without scan outputs"
sed -e '/^module /,/);/s/^\( *\)scan_out,$/\1/' -e 's/^ *output \[15:0\] scan_out;/ wire [15:0] scan_out;/' \
  "$netlist" > "$folder/in/net.v"
if sed -n '/^module /,/);/p' "$folder/in/net.v" | grep -qw scan_out || grep -q "output \[15:0\] scan_out" "$folder/in/net.v"; then
  echo "equiv: FAIL, scan outputs still in the netlist copy"
  exit 1
fi

# Compare with scan shift held off, each clock listed, the synthesis stages as hints
lib_list=$(for lib in $LIB_FILES; do printf "'%s', " "$lib"; done)
cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'cfg_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: $EQUIV_SECONDS
report_json: report.json
log_file: equiv.log
JOB
cp -r "$SYNTH_DIR/stages" "$folder/in/stages"

echo "equiv: checking"
cd "$folder"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ $status -ne 0 ]; then
  echo "equiv: FAIL, exit $status (only 0 is a proof)"
  exit 1
fi
echo "equiv: PASS"
