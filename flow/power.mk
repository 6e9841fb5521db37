# release 1.4: the copy of eco/power laid out again for power on release 1.0's floorplan, in a flow folder of
# its own, through the stages of release 1.0, its repair and the spares stage of release 1.2
include tools/power.mk

POWER_SRC ?= build/power/src
POWER_FLOW_DIR = build/power/flow
POWER_RESULTS = $(POWER_FLOW_DIR)/results/sky130hd/upland_rx

POWER_FLOW = $(MAKE) --no-print-directory DESIGN_JSON=$(POWER_SRC)/design.json FLOW_DIR=$(POWER_FLOW_DIR) \
             FLOW_CONFIG=flow/power_config.mk FLOW_VARIANT_INPUTS=flow/power_config.mk FLOORPLAN_FROM=$(FLOORPLAN_DIR) \
             SYNTH_VARIANT=power SYNTH_VARIANT_INPUTS="tools/synth_power.tcl tools/power.mk" \
             ECO_RUN_SCRIPT=$(CURDIR)/flow/power_eco.tcl ECO_VARIANT_INPUTS=flow/power_eco.tcl SPARES_SOURCE=eco SPARES_SOURCE_DB=$(POWER_RESULTS)/eco/6_final.odb SPARES_DIR=build/power/spares

.PHONY: power-synth-flow power-floorplan power-place power-cts power-grt power-route power-final power-eco \
        power-eco-final power-spares power-spares-final

power-synth-flow power-floorplan: $(POWER_SRC)/design.json $(FLOORPLAN_DB)

power-synth-flow:
	$(POWER_FLOW) synth

power-floorplan:
	$(POWER_FLOW) floorplan

power-place power-cts power-grt power-route power-final power-eco power-eco-final power-spares power-spares-final: \
  $(POWER_SRC)/design.json $(FLOORPLAN_DB)
	$(POWER_FLOW) $(patsubst power-%,%,$@)

# the power table of release 1.4 against release 1.3's, and the comparison seen to fail on a table with a window
POWER_TABLE_ARGS = --reference signoff/upland_rx_lenbound.toml --reference-copy build/lenbound/src --candidate-copy $(POWER_SRC)

.PHONY: check-power-table check-power-table-bad

check-power-table:
	python3 flow/check_power_table.py $(POWER_TABLE_ARGS) --candidate signoff/upland_rx_power.toml

check-power-table-bad:
	mkdir -p build/power/table_bad
	sed 's|^workload = "+test=workload |workload = "+test=workload +window_start=100000 |' signoff/upland_rx_power.toml \
	  > build/power/table_bad/upland_rx_power.toml
	! grep -q '^workload = "+test=workload +cases' build/power/table_bad/upland_rx_power.toml
	! python3 flow/check_power_table.py $(POWER_TABLE_ARGS) --candidate build/power/table_bad/upland_rx_power.toml

# sign-off's power of a final layout summed by data-flow group, SRAM pin, unit stage and register group
BREAKDOWN_SIGNOFF ?= build/signoff/upland_rx_lenbound
BREAKDOWN_NETLIST ?= $(FLOW_DIR)/results/sky130hd/upland_rx/lenbound/6_final.v
BREAKDOWN_TITLE ?= Release 1.3
BREAKDOWN_RST ?= runs/power_release13.rst

.PHONY: power-breakdown

power-breakdown:
	mkdir -p build/power
	python3 flow/power_breakdown.py --report $(BREAKDOWN_SIGNOFF)/report.json --instances $(BREAKDOWN_SIGNOFF)/power/instances.tsv \
	  --activity $(BREAKDOWN_SIGNOFF)/activity/activity.tcl --netlist $(BREAKDOWN_NETLIST) \
	  --liberty $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib --macro-liberty $(BREAKDOWN_SIGNOFF)/power/macro0.lib \
	  --macro-liberty $(BREAKDOWN_SIGNOFF)/power/macro1.lib --json build/power/$(notdir $(BREAKDOWN_RST:.rst=.json)) \
	  --rst $(BREAKDOWN_RST) --title "$(BREAKDOWN_TITLE)"

# the floorplan rules on the power variant's layout, with release 1.0's floorplan settings that it kept, and the
# macro places, rows and grid against release 1.3's final DEF
POWER_CHECK_DEF ?= $(POWER_RESULTS)/base/3_place.def

.PHONY: check-floorplan-power compare-floorplan-power

check-floorplan-power:
	python3 flow/check_floorplan.py --settings $(POWER_FLOW_DIR)/floorplan/floorplan.json --config flow/config.mk \
	  --floorplan $(POWER_RESULTS)/base/2_floorplan.def --placed $(POWER_CHECK_DEF) --utilization 52 --kept-outline \
	  --lef $(TECH_LEF) --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(addprefix --lef ,$(MACRO_LEFS))

compare-floorplan-power:
	python3 flow/compare_floorplan.py --reference $(FLOW_DIR)/results/sky130hd/upland_rx/lenbound/6_final.def \
	  --candidate $(POWER_CHECK_DEF)

# path groups with the clock-gating checks apart, at ss on sign-off's layout and parasitics, the scan_en tree
# under the flow's constraints, and the registers behind each clock gate
POWER_REPORT_SIGNOFF ?= build/signoff/upland_rx_power
POWER_REPORT_OUT ?= build/power/report
POWER_REPORT_LIBS = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(MACRO_LIBS)

.PHONY: power-report

power-report: $(MACRO_LIBS)
	test -s $(POWER_REPORT_SIGNOFF)/layout/final.odb && test -s $(POWER_REPORT_SIGNOFF)/parasitics/ss_100C_1v60.spef
	mkdir -p $(POWER_REPORT_OUT)
	for mode in func flow; do \
	  POWER_REPORT_DIR=$(POWER_REPORT_OUT)/$$mode POWER_REPORT_LIBS="$(POWER_REPORT_LIBS)" \
	  POWER_REPORT_ODB=$(POWER_REPORT_SIGNOFF)/layout/final.odb POWER_REPORT_SPEF=$(POWER_REPORT_SIGNOFF)/parasitics/ss_100C_1v60.spef \
	  POWER_REPORT_SDC=constraints/$$mode.sdc openroad -threads 4 -exit flow/power_report.tcl > $(POWER_REPORT_OUT)/$$mode.log 2>&1 \
	  || { tail -5 $(POWER_REPORT_OUT)/$$mode.log; exit 1; }; \
	done
	cat $(POWER_REPORT_OUT)/func/paths.tsv $(POWER_REPORT_OUT)/flow/scan_en.tsv

# release 1.4's hand-off views, written and read back, in build/power/flow/handoff/power
.PHONY: power-views

power-views:
	$(POWER_FLOW) views-one VIEW_VARIANT=spares HANDOFF_NAME=power

# the revision of release 1.4's base, built to its clock tree in the power variant's folder
# Its strip is sized from release 1.0's floorplan, since release 1.4 keeps that outline and its pins. That gives
# the 22 rows of the earlier revisions, 56.42% of release 1.4's cells, where the row count nearest 57% for
# those cells is 24 and leaves 57.44 um above the north srams, under the 60 um channel.
POWER_STRIP = STRIP_VARIANT=strip_power STRIP_SOURCE=spares/6_final STRIP_FLOORPLAN_AFTER=flow/strip_spares.tcl \
              STRIP_OUTLINE_FLOORPLAN=$(RESULTS)/2_floorplan.def STRIP_PLACE_KEEP_LOGIC=1

.PHONY: power-strip-floorplan power-strip-cts power-strip-pins power-strip-abstract

power-strip-floorplan power-strip-cts power-strip-pins power-strip-abstract: $(POWER_SRC)/design.json $(FLOORPLAN_DB)

power-strip-floorplan power-strip-cts power-strip-abstract:
	$(POWER_FLOW) $(POWER_STRIP) $(patsubst power-%,%,$@)

power-strip-pins:
	$(POWER_FLOW) $(POWER_STRIP) pin-report

# a picture of a power variant layout, by default the routed one before its repair
POWER_PICTURE_DEF ?= $(POWER_RESULTS)/base/6_final.def

.PHONY: power-picture

power-picture: PICTURE_RESOLUTION = 5
power-picture: flow/picture.tcl
	$(call draw_picture,$(POWER_PICTURE_DEF),build/power/power.png)
