# the router runs the stock flow's stages in place of openroad
PNR_FLOW_VARIABLES = OPENROAD_EXE=$(shell command -v $(PNR))

# The ECO's hold repair must leave the routed cells where they stand, and pad only the ends
# under the margin. The router's repair otherwise moves cells along late paths, may place a
# crowded die again, and pads ends that already meet the margin (326 buffers for 2 ends on
# route-2, where 2 served).
PNR_ECO_REPAIR_ARGS = -skip_cell_moves -skip_placing_again -hold_missed_only
