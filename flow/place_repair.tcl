# setup repair on the placement estimate, so that the placed timing is read after sizing
estimate_parasitics -placement
repair_timing -setup
