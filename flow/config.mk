export DESIGN_NAME = $(DESIGN_TOP)
export DESIGN_NICKNAME = upland_rx
export PLATFORM = sky130hd

# netlist and constraints
export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)
export VERILOG_FILES = $(SYNTH_NETLIST)
export SDC_FILE = $(CURDIR)/constraints/flow.sdc
export FLOW_SDC_FILE = $(CURDIR)/constraints/flow.sdc

# srams, by their run-time views
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export ADDITIONAL_GDS = $(MACRO_GDS)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(MACRO_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(MACRO_LIBS)

# floorplan
include $(FLOORPLAN_DIR)/floorplan.mk
export POST_FLOORPLAN_TCL = $(CURDIR)/flow/scan_swap.tcl
export IO_CONSTRAINTS = $(CURDIR)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(CURDIR)/flow/macros.tcl
export TAPCELL_TCL = $(CURDIR)/flow/tapcell.tcl
export MACRO_HALO_X = 5.06
export MACRO_HALO_Y = 5.44
# rows keep the halo, and the macro placer adds no blockages of its own
export MACRO_PLACE_HALO = 0 0
export PDN_TCL = $(CURDIR)/flow/pdn.tcl
export POST_PDN_TCL = $(CURDIR)/flow/pdn_pins.tcl

# signals on met1 to met4, met4 and met5 for the grid
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3
export IO_PLACER_H = met3
export IO_PLACER_V = met2

# wire parasitics of the estimates, fitted to the extraction of a routed layout
export LAYER_PARASITICS_FILE = $(CURDIR)/flow/layer_rc.tcl

# placement
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(CURDIR)/flow/bus_registers.tcl
export PRE_RESIZE_TCL = $(CURDIR)/flow/bus_release.tcl
export PRE_DETAIL_PLACE_TCL = $(CURDIR)/flow/place_repair.tcl
export POST_GLOBAL_PLACE_TCL = $(CURDIR)/flow/scan_stitch.tcl
export SCAN_PCLK_CHAINS = 1
export SCAN_BAND_UM = 50
export SCAN_SYNC_STAGES = *.first_stage*

# clock tree, then repair against the constraints as read behind the tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CURDIR)/flow/cts_post.tcl
export HOLD_SLACK_MARGIN = 0.1
