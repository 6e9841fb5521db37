DESIGN_JSON ?= design.json
FLOW_DIR ?= build/flow
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

DESIGN_TOP := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN_JSON))
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
ifeq ($(DESIGN_TOP),)
$(error no top in $(DESIGN_JSON))
endif

CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
HISTORY_MACRO = sky130_sram_1kbyte_1rw1r_32x256_8
STORE_MACRO = sky130_sram_2kbyte_1rw1r_32x512_8
SLOW_LIB = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
TECH_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef

VIEW_DIR = $(FLOW_DIR)/views
SYNTH_DIR = $(FLOW_DIR)/synth
FLOORPLAN_DIR = $(FLOW_DIR)/floorplan
STAMP_DIR = $(FLOW_DIR)/stamps
RESULTS = $(FLOW_DIR)/results/sky130hd/upland_rx/base
MACRO_LEFS = $(VIEW_DIR)/$(HISTORY_MACRO).lef $(VIEW_DIR)/$(STORE_MACRO).lef
MACRO_LIBS = $(VIEW_DIR)/$(HISTORY_MACRO).lib $(VIEW_DIR)/$(STORE_MACRO).lib
MACRO_GDS = $(SRAM_DIR)/gds/$(HISTORY_MACRO).gds $(SRAM_DIR)/gds/$(STORE_MACRO).gds
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_TOP).v

export DESIGN_TOP FLOW_DIR FLOORPLAN_DIR SYNTH_NETLIST MACRO_LEFS MACRO_LIBS MACRO_GDS CELL_LIB_DIR

include tools/tools.mk

# a flow variant may name a settings file of its own, which includes flow/config.mk
FLOW_CONFIG ?= flow/config.mk
FLOW_VARIANT_INPUTS ?=

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
       WORK_HOME=$(FLOW_DIR) $(ORFS_TOOLS)

.PHONY: synth floorplan place cts grt route final check-floorplan check-floorplan-bad check-flow-hold-bad early equiv picture picture-final ci-flow FORCE ci scan \
        fit-layer-rc

# a stage runs again when the content of its inputs changes
# its key file is rewritten only then, and make compares the stage's result with the key's date
define write_key
	@mkdir -p $(STAMP_DIR)
	@sha256sum $(1) > $@.files
	@{ cat $@.files; echo '$(2)'; } | sha256sum > $@.new
	@rm -f $@.files
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# run-time sram views
# the 0.04 ns slew limit of the address and mask pins goes, since the constraints hold them to their own
$(VIEW_DIR)/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

# input pins get a gate area, so that the router protects them against antenna faults
$(VIEW_DIR)/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

# synthesis
SYNTH_INPUTS = $(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl tools/tools.mk constraints/flow.sdc constraints/func.sdc \
               $(SLOW_LIB) $(MACRO_LIBS) $(TECH_LEF) $(SYNTH_VARIANT_INPUTS)

$(STAMP_DIR)/synth.key: FORCE $(MACRO_LIBS)
	$(call write_key,$(SYNTH_INPUTS),$(DESIGN_TOP) $(SYNTH_THREADS) $(SYNTH_DONT_USE)$(SYNTH_VARIANT))

$(SYNTH_NETLIST): $(STAMP_DIR)/synth.key
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(if $(SYNTH_VARIANT),$(synthesize_variant),$(synthesize))

synth: $(SYNTH_NETLIST)

# floorplan, power grid and scan swap
FLOORPLAN_DB = $(RESULTS)/2_floorplan.odb
# the floorplan candidate (flow/floorplan.py --candidate), release 1.0's north band unless set
FLOORPLAN_ARGS ?=
# the outline is sized by the cell area of release 1.0's first synthesis, the RTL freeze at which the chip's
# floorplan took the block's outline and pins, so later RTL keeps them
FLOORPLAN_CELL_AREA = 1010013.7
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(SYNTH_DIR)/stat.txt $(MACRO_LEFS) $(MACRO_LIBS) flow/floorplan.py flow/config.mk \
                   flow/scan_swap.tcl flow/pins.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/pdn_pins.tcl \
                   constraints/flow.sdc constraints/func.sdc tools/tools.mk $(FLOW_VARIANT_INPUTS) \
                   $(if $(FLOORPLAN_FROM),$(sort $(wildcard $(FLOORPLAN_FROM)/*)))

$(STAMP_DIR)/floorplan.key: FORCE $(SYNTH_NETLIST) $(MACRO_LEFS)
	$(call write_key,$(FLOORPLAN_INPUTS),$(FLOW_THREADS) $(FLOORPLAN_CELL_AREA) $(FLOORPLAN_ARGS)$(if $(FLOORPLAN_FROM), from $(FLOORPLAN_FROM)))

# FLOORPLAN_FROM takes the outline, pins, macro places and blockages of an earlier floorplan as they stand
$(FLOORPLAN_DB): $(STAMP_DIR)/floorplan.key
	rm -rf $(FLOORPLAN_DIR)
	$(if $(FLOORPLAN_FROM),cp -r $(FLOORPLAN_FROM) $(FLOORPLAN_DIR),python3 flow/floorplan.py \
	  --history-lef $(VIEW_DIR)/$(HISTORY_MACRO).lef --store-lef $(VIEW_DIR)/$(STORE_MACRO).lef \
	  --stat $(SYNTH_DIR)/stat.txt --liberty $(SLOW_LIB) --cell-area $(FLOORPLAN_CELL_AREA) --pdn flow/pdn.tcl \
	  $(FLOORPLAN_ARGS) --output $(FLOORPLAN_DIR))
	$(ORFS) clean_synth clean_floorplan
	$(ORFS) do-yosys do-1_synth do-floorplan
	$(call write_def,$(FLOORPLAN_DB),$(RESULTS)/2_floorplan.def)

floorplan: $(FLOORPLAN_DB)

# placement and scan stitching
PLACE_DB = $(RESULTS)/3_place.odb
PLACE_INPUTS = $(FLOORPLAN_DB) $(FLOORPLAN_DIR)/bus_points.tcl flow/layer_rc.tcl flow/bus_registers.tcl flow/bus_release.tcl flow/place_repair.tcl flow/scan_stitch.tcl flow/config.mk tools/tools.mk \
               $(FLOW_VARIANT_INPUTS)

$(STAMP_DIR)/place.key: FORCE $(FLOORPLAN_DB)
	$(call write_key,$(PLACE_INPUTS),$(FLOW_THREADS))

$(PLACE_DB): $(STAMP_DIR)/place.key
	$(ORFS) clean_place
	$(ORFS) do-place
	$(call write_def,$(PLACE_DB),$(RESULTS)/3_place.def)

place: $(PLACE_DB)

# clock tree, with repair behind it against the constraints read again
CTS_DB = $(RESULTS)/4_cts.odb
CTS_INPUTS = $(PLACE_DB) flow/cts_post.tcl flow/config.mk constraints/flow.sdc constraints/func.sdc tools/tools.mk $(FLOW_VARIANT_INPUTS)

$(STAMP_DIR)/cts.key: FORCE $(PLACE_DB)
	$(call write_key,$(CTS_INPUTS),$(FLOW_THREADS))

$(CTS_DB): $(STAMP_DIR)/cts.key
	$(ORFS) clean_cts
	$(ORFS) do-cts
	$(call write_def,$(CTS_DB),$(RESULTS)/4_cts.def)

cts: $(CTS_DB)

# global route, judged for overflow before detailed routing starts
GRT_DB = $(RESULTS)/5_1_grt.odb
GRT_INPUTS = $(CTS_DB) flow/config.mk tools/tools.mk $(FLOW_VARIANT_INPUTS)

$(STAMP_DIR)/grt.key: FORCE $(CTS_DB)
	$(call write_key,$(GRT_INPUTS),$(FLOW_THREADS))

# the router writes a congestion report only where it finds overflow, so old reports go first
$(GRT_DB): $(STAMP_DIR)/grt.key
	$(ORFS) clean_route
	rm -f $(FLOW_DIR)/reports/sky130hd/$(DESIGN_TOP)/base/congestion*.rpt
	$(ORFS) do-grt

# detailed routing waits for a global route with no more than a few gcell edges short of free tracks
# the repairs' incremental routes have left 10 such edges, which detailed routing cleared, where the 498 of a
# failed route were far beyond it
GRT_JUDGED = $(STAMP_DIR)/grt.judged
GRT_SHORT_LIMIT = 20

$(GRT_JUDGED): $(GRT_DB)
	python3 flow/check_flow.py overflow $(FLOW_DIR)/reports/sky130hd/$(DESIGN_TOP)/base/congestion_post_recover_power.rpt \
	  --log $(FLOW_DIR)/logs/sky130hd/$(DESIGN_TOP)/base/5_1_grt.log --short-pattern '$(GRT_SHORT_PATTERN)' \
	  --clear-pattern '$(GRT_CLEAR_PATTERN)' --short-limit $(GRT_SHORT_LIMIT)
	touch $@

grt: $(GRT_JUDGED)

# detailed route and fill
ROUTE_DB = $(RESULTS)/5_route.odb

$(ROUTE_DB): $(GRT_JUDGED)
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call write_def,$(ROUTE_DB),$(RESULTS)/5_route.def)

route: $(ROUTE_DB)

# final reports, netlist, parasitics and GDS
FINAL_DB = $(RESULTS)/6_final.odb

$(FINAL_DB): $(ROUTE_DB) flow/gds_pins.py
	$(ORFS) do-finish do-gds || { rm -f $@; exit 1; }
	python3 flow/gds_pins.py $(RESULTS)/6_final.gds --top $(DESIGN_TOP) || { rm -f $@; exit 1; }

final: $(FINAL_DB)

# parasitics of a routed DEF at the slow and fast corners, by sign-off's extractor with the kit's maximum and
# minimum rules, two corners side by side
EXTRACT_LEFS = $(TECH_LEF) $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(MACRO_LEFS)
RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A

# the rules and the technology LEF hold no via resistance
# these are the kit's nominal contact resistances in ohms a cut, from its Magic technology file
EXTRACT_CUTS = mcon=9.3,via=4.5,via2=3.41,via3=3.41,via4=0.38
export EXTRACT_LEFS EXTRACT_CUTS

define extract_one
	EXTRACT_DEF=$(1) EXTRACT_RULES=$(RC_RULES).$(2).calibre EXTRACT_SPEF=$(3) \
	  openroad -threads 4 -exit flow/extract.tcl > $(3).log 2>&1
endef

define extract_corners
	rm -f $(2)/slow.spef $(2)/fast.spef
	$(call extract_one,$(1),max,$(2)/slow.spef) & slow=$$!; \
	$(call extract_one,$(1),min,$(2)/fast.spef) & fast=$$!; \
	wait $$slow && wait $$fast && test -s $(2)/slow.spef && test -s $(2)/fast.spef \
	  || { tail -5 $(2)/slow.spef.log $(2)/fast.spef.log; exit 1; }
endef

# timing, constraint coverage and supplies of a saved stage, read by flow/check_flow.py
STAGE_DIR = $(FLOW_DIR)/stage

# routed stages are timed on extracted parasitics, placed ones on the estimates of flow/layer_rc.tcl
$(STAGE_DIR)/%/parasitics: $(RESULTS)/%.odb flow/extract.tcl
	mkdir -p $@
	$(call extract_corners,$(RESULTS)/$*.def,$@)

$(STAGE_DIR)/5_route/summary.tsv: $(STAGE_DIR)/5_route/parasitics

# wire parasitics by layer for the estimates at placement, the tree and global route, fitted to the extraction
# of a routed layout; run by hand after the layout changes much, and commit the result
LAYER_RC_STAGE ?= 5_route

fit-layer-rc: $(STAGE_DIR)/$(LAYER_RC_STAGE)/parasitics
	python3 flow/fit_layer_rc.py --def $(RESULTS)/$(LAYER_RC_STAGE).def --spef $</slow.spef --lef $(TECH_LEF) \
	  --cuts $(EXTRACT_CUTS) --output flow/layer_rc.tcl

$(STAGE_DIR)/%/summary.tsv: $(RESULTS)/%.odb flow/stage_report.tcl flow/layer_rc.tcl
	rm -f $(STAGE_DIR)/$*/*.tsv $(STAGE_DIR)/$*/*.txt
	mkdir -p $(STAGE_DIR)/$*
	REPORT_STAGE=$* REPORT_DIR=$(STAGE_DIR)/$* REPORT_SPEF_DIR=$(if $(filter 5_route 6_%,$*),$(STAGE_DIR)/$*/parasitics) \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl \
	  RUN_LOG_NAME_STEM=report_$* > $(STAGE_DIR)/$*.log 2>&1 || { tail -20 $(STAGE_DIR)/$*.log; exit 1; }

report-%: $(STAGE_DIR)/%/summary.tsv
	cat $<

# sign-off's early check of the constraints and taps on the placed layout
early: $(PLACE_DB)
	signoff run signoff/$(DESIGN_TOP).toml --early $(RESULTS)/3_place.def --out $(FLOW_DIR)/early

# the netlist of a stage, by default the placed one, proved equal to the rtl
EQUIV_STAGE ?= 3_place

$(RESULTS)/%.v: $(RESULTS)/%.odb flow/write_netlist.tcl
	$(call write_netlist,$<,$@)

equiv: $(RESULTS)/$(EQUIV_STAGE).v
	$(call check_equivalence,$<)

# a layout with the unit groups in colour, from its DEF
define draw_picture
	PICTURE_LEFS="$(TECH_LEF) $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(MACRO_LEFS)" \
	PICTURE_DEF=$(1) PICTURE_PNG=$(2) PICTURE_RESOLUTION=$(or $(PICTURE_RESOLUTION),5) QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(FLOW_THREADS) -exit flow/picture.tcl > $(2).log 2>&1 \
	  || { tail -20 $(2).log; exit 1; }
	test -s $(2)
endef

picture: $(PLACE_DB) flow/picture.tcl
	$(call draw_picture,$(RESULTS)/3_place.def,$(FLOW_DIR)/place.png)

# the flow's gates for CI, through detailed routing
ROUTE_REPORTS = $(FLOW_DIR)/reports/sky130hd/$(DESIGN_TOP)/base

# hold is judged on the routed stage alone, since the clock is still ideal at placement
ci-flow: check-floorplan check-utilization-strip early $(STAGE_DIR)/3_place/summary.tsv $(STAGE_DIR)/5_route/summary.tsv
	python3 flow/check_flow.py constraints $(FLOW_DIR)/logs/sky130hd/$(DESIGN_TOP)/base/*.log
	python3 flow/check_flow.py stage $(STAGE_DIR)/3_place --key flow_placed_setup
	python3 flow/check_flow.py stage $(STAGE_DIR)/5_route --key flow_routed_setup --hold
	$(MAKE) --no-print-directory check-flow-hold-bad
	python3 flow/check_flow.py drc $(ROUTE_REPORTS)/5_route_drc.rpt --key flow_router_drc
	$(MAKE) --no-print-directory equiv EQUIV_STAGE=5_route

# the routed stage's gate seen to fail on a copy of its reports whose hold slack is made negative
check-flow-hold-bad: $(STAGE_DIR)/5_route/summary.tsv
	rm -rf $(FLOW_DIR)/stage_hold_bad
	cp -r $(STAGE_DIR)/5_route $(FLOW_DIR)/stage_hold_bad
	awk -F '\t' -v OFS='\t' '$$1 == "hold" { $$3 = "-0.020"; $$5 = 37 } { print }' $(STAGE_DIR)/5_route/summary.tsv \
	  > $(FLOW_DIR)/stage_hold_bad/summary.tsv
	python3 flow/check_flow.py stage $(FLOW_DIR)/stage_hold_bad --key flow_routed_setup --hold \
	  > $(FLOW_DIR)/stage_hold_bad.log; test $$? -eq 1
	grep -qx 'FAIL hold slack -0.020 ns' $(FLOW_DIR)/stage_hold_bad.log

# the outline was sized for release 1.0's cells (FLOORPLAN_CELL_AREA), so a utilization beyond the tolerance
# passes only up to the figure of the pending row flow_base_utilization
check-floorplan: $(PLACE_DB)
	python3 flow/check_floorplan.py --settings $(FLOORPLAN_DIR)/floorplan.json --config flow/config.mk \
	  --floorplan $(RESULTS)/2_floorplan.def --placed $(RESULTS)/3_place.def --utilization 52 --key flow_base_utilization \
	  --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(addprefix --lef ,$(MACRO_LEFS))
	$(MAKE) --no-print-directory check-utilization-bad

# the floorplan check seen to fail on a bad input for each rule of a floorplan without the north band
check-floorplan-bad: $(PLACE_DB)
	python3 tests/floorplan/bad_floorplan.py --settings $(FLOORPLAN_DIR)/floorplan.json --config flow/config.mk \
	  --floorplan $(RESULTS)/2_floorplan.def --placed $(RESULTS)/3_place.def --utilization 52 --folder $(FLOW_DIR)/floorplan_bad \
	  --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(addprefix --lef ,$(MACRO_LEFS))

# the utilization gate seen to fail on copies of the pending list whose row flow_base_utilization is 0.01 point
# below the figure, taken out, or left without a figure
.PHONY: check-utilization-bad
check-utilization-bad: $(PLACE_DB)
	python3 tests/floorplan/bad_utilization.py --settings $(FLOORPLAN_DIR)/floorplan.json --config flow/config.mk \
	  --floorplan $(RESULTS)/2_floorplan.def --utilization 52 --key flow_base_utilization --folder $(FLOW_DIR)/utilization_bad \
	  --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(addprefix --lef ,$(MACRO_LEFS))

# the test command of CI
ci:
	tests/ci.sh

# scan shift simulation through every chain of a netlist of the flow
SCAN_STAGE ?= 5_route

scan: $(RESULTS)/$(SCAN_STAGE).v
	tests/scan/run.sh $<

# repair of the routed layout
include flow/eco.mk

# the revision that cedes a strip along the north edge
include flow/strip.mk
include flow/pin_access.mk

# full sign-off of both revisions, and the project's own checks of them
.PHONY: signoff
# the revision is built inside, so that a failure of its layout leaves the other checks running
signoff: $(ECO_FINAL_DB)
	FINAL_NETLIST=$(ECO_RESULTS)/6_final.v tests/signoff.sh

# the repaired layout's picture, as in the README
picture-final: $(ECO_FINAL_DB) flow/picture.tcl
	$(call draw_picture,$(ECO_RESULTS)/6_final.def,$(FLOW_DIR)/final.png)

# hand-off views
include flow/views.mk
