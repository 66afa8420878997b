# Scan shift simulation

# Run the scan bench on a netlist: four states from X, no specify blocks, the kit's cell files as libraries.
# Plusargs and sources follow on the command line.
SCAN_SIM_RUN = $(SIMULATOR) sim --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) -nospecify --top scan_shift_tb \
  $(addprefix -v ,$(SCAN_CELL_MODELS))
