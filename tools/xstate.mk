# Four-state reset simulation

# Simulator command: the file list follows it, then the bench's plusargs. Registers without a reset start
# unknown, because no two-state or initial-value option is given.
XSTATE_SIMULATE = $(SIMULATOR) sim --top xstate_tb --threads 1 --build-threads 2 --seed $(XSTATE_SEED) -f

# Cell models run without their timing blocks
XSTATE_NETLIST_OPTIONS = -nospecify
