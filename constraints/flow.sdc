# functional constraints with scan_en left free, so that the flow repairs shift paths too
# scan_mode stays at 0, since it is static in both modes and the reset tree is the same
set scan_enable_free 1
source constraints/func.sdc

# scan_en switches only in test, where both clocks run at 40 ns
# the bound takes the largest port budget off that period, and replaces the crossing bound for scan_en
set_max_delay 30.0 -from [get_ports scan_en]
