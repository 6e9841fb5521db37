GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
SYNTH_THREADS ?= 8
FLOW_THREADS ?= 8
EQUIV_THREADS ?= 8
EQUIV_WALL_S ?= 1200

SYNTH_DONT_USE = sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_*

# gatesyn runs tools/synth.tcl, and its netlist enters the flow
define synthesize
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_SLOW_LIB=$(SLOW_LIB) SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	$(GATESYN) tools/synth.tcl $(DESIGN_TOP) $(SYNTH_DIR) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
endef

# laypnr runs the stock flow's stages and writes the DEF that other tools read
ORFS_TOOLS = OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS)

define write_def
	ODB_FILE=$(1) DEF_FILE=$(2) $(LAYPNR) -exit $(FLOW_HOME)/scripts/write_def.tcl > $(2).log 2>&1 \
	  || { tail -20 $(2).log; exit 1; }
endef

define write_netlist
	ODB_FILE=$(1) VERILOG_FILE=$(2) $(LAYPNR) -exit flow/write_netlist.tcl > $(2).log 2>&1 \
	  || { tail -20 $(2).log; exit 1; }
endef

# eqcheck proves a netlist equal to the rtl, against a reference written by gatesyn
define check_equivalence
	tools/equiv.sh $(DESIGN_TOP) $(FLOW_DIR) $(1) $(SLOW_LIB) "$(MACRO_LIBS)" $(EQUIV_THREADS) $(EQUIV_WALL_S) $(RTL_FILES)
endef

# laypnr states after each global route call how many gcell edges hold more wires than free tracks,
# in GRT-9014 alone or in GRT-9016 beside the overflow against the platform's reserve, and GRT-9010 that none do
GRT_SHORT_PATTERN = GRT-901[46]\].* ([0-9]+) (gcell edges )?have more wires than free tracks
GRT_CLEAR_PATTERN = GRT-9010\].* all have free tracks
# a global route that stops short of tracks states the count and the tightest area in GRT-9012, and each cut
# that no route can cross in GRT-1285
GRT_FAILED_PATTERN = GRT-9012\].* up to ([0-9]+)% near \(([0-9.]+), ([0-9.]+)\) um\. With [0-9]+ tracks over [0-9]+% and ([0-9]+) gcell edges short
GRT_CUT_PATTERN = GRT-1285\] ([0-9]+) nets must cross the edge of the area from \(([0-9.]+), ([0-9.]+)\) to \(([0-9.]+), ([0-9.]+)\) um, but at these settings the router counts ([0-9]+) tracks
export GRT_SHORT_PATTERN GRT_CLEAR_PATTERN GRT_FAILED_PATTERN GRT_CUT_PATTERN

# gatesyn maps a patch's cone onto the spare cell types alone, for area, since the cone has no clock
define spare_map
	SYNTH_SLOW_LIB=$(SLOW_LIB) SPARE_CELLS="$(SPARE_CELLS)" $(GATESYN) tools/spare_map.tcl $(1) $(2) > $(2).log 2>&1 \
	  || { tail -20 $(2).log; exit 1; }
endef
