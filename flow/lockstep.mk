# lockstep simulation of two copies of the RTL, every output compared on each edge of clk and pclk
LOCKSTEP_DIR = build/lockstep
LOCKSTEP_CANDIDATE = build/power/src

.PHONY: lockstep lockstep-self lockstep-bad

# release 1.3 against itself, which checks the harness
lockstep-self: $(LENBOUND_SRC)/design.json
	tests/lockstep/run.sh $(LENBOUND_SRC) $(LENBOUND_SRC) $(LOCKSTEP_DIR)/self

# passes only when the lockstep fails on a planted difference
lockstep-bad: $(LENBOUND_SRC)/design.json
	tests/lockstep/planted.sh $(LENBOUND_SRC) $(LOCKSTEP_DIR)/bad

# release 1.4 against release 1.3
lockstep: power-src $(LENBOUND_SRC)/design.json
	tests/lockstep/run.sh $(LENBOUND_SRC) $(LOCKSTEP_CANDIDATE) $(LOCKSTEP_DIR)/power
