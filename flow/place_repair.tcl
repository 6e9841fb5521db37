# setup repair on the global placement, ahead of legalization, so that the clock tree starts from met paths
estimate_parasitics -placement
repair_timing_helper -setup
