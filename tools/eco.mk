# Post-route repair options of the router

# Keep repair_timing from moving cells or placing the die again, which on a routed layout would reroute far more
# than the nets that the repair touches
export ECO_REPAIR_OPTIONS := -skip_cell_moves -skip_placing_again

# Pad only the ends that miss the hold margin. By default the repair also pads ends that meet it narrowly, which
# on extracted wires added 1,501 buffers for 51 missing ends.
export ECO_HOLD_OPTIONS := -hold_missed_only
