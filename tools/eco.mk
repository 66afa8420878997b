# Post-route repair options of the router

# Keep repair_timing from moving cells or placing the die again, which on a routed layout would reroute far more
# than the nets that the repair touches
export ECO_REPAIR_OPTIONS := -skip_cell_moves -skip_placing_again
