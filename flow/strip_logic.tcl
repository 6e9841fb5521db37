# the revision's repairs size and buffer only: no pin swaps, no rebuilt or copied logic
set_opt_config -keep_logic 1 -copy_registers off
