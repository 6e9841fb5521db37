# hand-off views of the final layout
# the repaired layout is the final one
VIEW_VARIANT ?= eco
VIEW_RESULTS ?= $(dir $(RESULTS))$(VIEW_VARIANT)
VIEW_STAGE ?= 6_final
VIEW_DB = $(VIEW_RESULTS)/$(VIEW_STAGE).odb
VIEW_GDS = $(VIEW_RESULTS)/$(VIEW_STAGE).gds

# each revision's views in a folder of its own
HANDOFF_NAME ?= base
HANDOFF_DIR = $(FLOW_DIR)/handoff/$(HANDOFF_NAME)
HANDOFF_WORK = $(FLOW_DIR)/handoff_work/$(HANDOFF_NAME)

VIEW_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES = func shift
VIEW_CHECK_CORNER = tt_025C_1v80

VIEW_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(DESIGN_TOP)_$(corner).spef)
corner_spef = $(DESIGN_TOP)_$(1).spef
VIEW_LIBERTY = $(foreach corner,$(VIEW_CORNERS),$(DESIGN_TOP)_$(corner).lib)
VIEW_SDCS = $(foreach mode,$(VIEW_MODES),$(DESIGN_TOP)_$(mode).sdc)
VIEW_FILES = $(DESIGN_TOP).gds $(DESIGN_TOP).lef $(DESIGN_TOP).v $(DESIGN_TOP).pg.v $(VIEW_SPEFS) $(VIEW_LIBERTY) $(VIEW_SDCS)

corner_lib = $(CELL_LIB_DIR)/sky130_fd_sc_hd__$(1).lib

# one router session on flow/views_NAME.tcl, logged in HANDOFF_WORK
define run_view
	$(ORFS) FLOW_VARIANT=$(VIEW_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/views_$(1).tcl RUN_LOG_NAME_STEM=handoff_$(2) \
	  > $(HANDOFF_WORK)/$(2).log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(2).log; exit 1; }
endef

export HANDOFF_DIR HANDOFF_WORK VIEW_DB VIEW_FILES VIEW_SDCS VIEW_CORNERS

.PHONY: views views-one views-check

# the base from its repaired layout, and the revision that cedes the north strip from its own
views:
	$(MAKE) --no-print-directory views-one VIEW_VARIANT=eco HANDOFF_NAME=base
	$(MAKE) --no-print-directory views-one VIEW_VARIANT=strip_eco HANDOFF_NAME=strip

# every view is written again from the final database, and the folder is cleared first,
# so that no view of an earlier layout is left beside a failed one
views-one:
	test -s $(VIEW_DB) && test -s $(VIEW_GDS) || { echo "no final layout in $(VIEW_RESULTS)"; exit 1; }
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	cp $(VIEW_GDS) $(HANDOFF_DIR)/$(DESIGN_TOP).gds

# abstract and netlists
	$(call run_view,layout,layout)

# parasitics for each corner by sign-off's extractor, with the kit's maximum, nominal and minimum rules
	$(call extract_one,$(VIEW_RESULTS)/$(VIEW_STAGE).def,max,$(HANDOFF_DIR)/$(call corner_spef,ss_100C_1v60)) & ss=$$!; \
	$(call extract_one,$(VIEW_RESULTS)/$(VIEW_STAGE).def,nom,$(HANDOFF_DIR)/$(call corner_spef,tt_025C_1v80)) & tt=$$!; \
	$(call extract_one,$(VIEW_RESULTS)/$(VIEW_STAGE).def,min,$(HANDOFF_DIR)/$(call corner_spef,ff_n40C_1v95)) & ff=$$!; \
	wait $$ss && wait $$tt && wait $$ff || { tail -5 $(HANDOFF_DIR)/*.spef.log; exit 1; }
	mv $(HANDOFF_DIR)/*.spef.log $(HANDOFF_WORK)/

# constraints of each mode as resolved on the routed tree
	for mode in $(VIEW_MODES); do \
	  VIEW_MODE=$$mode VIEW_SDC=$(CURDIR)/constraints/$$mode.sdc VIEW_SDC_OUT=$(HANDOFF_DIR)/$(DESIGN_TOP)_$$mode.sdc \
	  VIEW_SPEF=$(HANDOFF_DIR)/$(call corner_spef,tt_025C_1v80) \
	  VIEW_CORNER_LIBS="$(foreach corner,$(VIEW_CORNERS),$(corner) $(call corner_lib,$(corner)))" \
	  $(call run_view,sdc,sdc_$$mode); \
	done

# timing models in functional mode, one corner a session
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner VIEW_CELL_LIB=$(call corner_lib,$$corner) VIEW_LIB_OUT=$(HANDOFF_DIR)/$(DESIGN_TOP)_$$corner.lib \
	  VIEW_SPEF=$(HANDOFF_DIR)/$(DESIGN_TOP)_$$corner.spef VIEW_SDC=$(HANDOFF_DIR)/$(DESIGN_TOP)_func.sdc \
	  $(call run_view,liberty,liberty_$$corner); \
	done

	$(check_views)
	ls -l $(HANDOFF_DIR)

# each view is read back: GDS by KLayout, the rest by the router on the netlist
define check_views
	mkdir -p $(HANDOFF_WORK)
	python3 -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  names = [cell.name for cell in layout.top_cells()]; print("view check: GDS top cells", names); \
	  sys.exit(names != [sys.argv[2]])' $(HANDOFF_DIR)/$(DESIGN_TOP).gds $(DESIGN_TOP)
	VIEW_CHECK=timing VIEW_NETLIST=$(DESIGN_TOP).v VIEW_SPEF=$(call corner_spef,$(VIEW_CHECK_CORNER)) VIEW_CELL_LIB=$(call corner_lib,$(VIEW_CHECK_CORNER)) \
	  $(call run_view,check,check_timing)
	VIEW_CHECK=supply VIEW_NETLIST=$(DESIGN_TOP).pg.v VIEW_CELL_LIB=$(call corner_lib,$(VIEW_CHECK_CORNER)) \
	  $(call run_view,check,check_supply)
	grep -h "^view check" $(HANDOFF_WORK)/check_timing.log $(HANDOFF_WORK)/check_supply.log
endef

views-check:
	$(check_views)

# the pin tables of the integration notes, drawn from each revision's abstract; the generated files are committed
# the revision's abstract is the routed one once it exists, before that the one from its layout with the clock tree
.PHONY: pin-table

STRIP_TABLE_LEF = $(if $(wildcard $(FLOW_DIR)/handoff/strip/$(DESIGN_TOP).lef),$(FLOW_DIR)/handoff/strip/$(DESIGN_TOP).lef,$(FLOW_DIR)/handoff/strip_placed/$(DESIGN_TOP).lef)

pin-table:
	test -s $(FLOW_DIR)/handoff/base/$(DESIGN_TOP).lef || { echo "no abstract of the base; run make views first"; exit 1; }
	test -s $(STRIP_TABLE_LEF) || { echo "no abstract of the revision; run make views or make strip-abstract first"; exit 1; }
	python3 flow/lef_pins.py $(FLOW_DIR)/handoff/base/$(DESIGN_TOP).lef --output doc/integration_pins_base.rst --target pin-table
	python3 flow/lef_pins.py $(STRIP_TABLE_LEF) --output doc/integration_pins_strip.rst --target pin-table

# the revision's abstract from its layout with the clock tree, whose outline and pins are final, while the
# revision is not routed; its netlists are left out, since routing repairs change them
.PHONY: strip-abstract strip-abstract-one

strip-abstract:
	test -s $(STRIP_RESULTS)/4_cts.odb || { echo "no layout of the revision; run make strip-cts first"; exit 1; }
	$(MAKE) --no-print-directory strip-abstract-one VIEW_VARIANT=$(STRIP_VARIANT) VIEW_STAGE=4_cts HANDOFF_NAME=$(STRIP_VARIANT)_placed

strip-abstract-one:
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	$(call run_view,layout,layout)
	rm -f $(HANDOFF_DIR)/$(DESIGN_TOP).v $(HANDOFF_DIR)/$(DESIGN_TOP).pg.v
	python3 flow/lef_pins.py $(HANDOFF_DIR)/$(DESIGN_TOP).lef --output $(HANDOFF_WORK)/pins.rst --target strip-abstract
