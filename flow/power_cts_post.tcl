source $::env(CTS_POST_BASE_TCL)

# power recovery: cells on paths with slack are sized down, then legalized again
estimate_parasitics -placement
repair_timing -recover_power $::env(POWER_RECOVER_PERCENT) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
