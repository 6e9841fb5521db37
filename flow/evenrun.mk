# late functional change: the even-run rule, an ECO on the repaired layout of release 1.0
# the changed sources are a copy with the patches of eco/even_run applied, synthesized apart from the base
EVENRUN_DIR = build/evenrun
EVENRUN_SRC = $(EVENRUN_DIR)/src
EVENRUN_SYNTH_DIR = $(EVENRUN_DIR)/synth
EVENRUN_NETLIST = $(EVENRUN_SYNTH_DIR)/$(DESIGN_TOP).v
EVENRUN_RTL := $(addprefix $(EVENRUN_SRC)/,$(RTL_FILES))
# immediate, since the patched synthesis below gives its prerequisites the copy's RTL_FILES
EVENRUN_SOURCES := $(DESIGN_JSON) $(RTL_FILES) $(shell find tb model tests -type f -not -name '*.pyc' | sort) \
                   $(wildcard eco/even_run/*)

.PHONY: evenrun-src evenrun-synth

$(STAMP_DIR)/evenrun_src.key: FORCE
	$(call write_key,$(EVENRUN_SOURCES),$(EVENRUN_SRC))

$(EVENRUN_SRC)/design.json: $(STAMP_DIR)/evenrun_src.key
	eco/even_run/apply.sh $(EVENRUN_SRC)

evenrun-src: $(EVENRUN_SRC)/design.json

# synthesis of the changed RTL with release 1.0's settings
EVENRUN_SYNTH_INPUTS := $(EVENRUN_RTL) $(filter-out $(DESIGN_JSON) $(RTL_FILES),$(SYNTH_INPUTS))

$(STAMP_DIR)/evenrun_synth.key: FORCE $(EVENRUN_SRC)/design.json $(MACRO_LIBS)
	$(call write_key,$(EVENRUN_SYNTH_INPUTS),$(DESIGN_TOP) $(SYNTH_THREADS) $(SYNTH_DONT_USE))

$(EVENRUN_NETLIST): SYNTH_DIR = $(EVENRUN_SYNTH_DIR)
$(EVENRUN_NETLIST): RTL_FILES := $(EVENRUN_RTL)
$(EVENRUN_NETLIST): $(STAMP_DIR)/evenrun_synth.key
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(synthesize)

evenrun-synth: $(EVENRUN_NETLIST)

# the patch: the changed registers' cones copied from the new netlist into release 1.0's final database
EVENRUN_RESULTS = $(FLOW_DIR)/results/sky130hd/upland_rx/evenrun
EVENRUN_REPORTS = $(FLOW_DIR)/reports/sky130hd/upland_rx/evenrun
EVENRUN_PATCH = $(EVENRUN_DIR)/patch/patch.tcl
EVENRUN_REGISTERS = u_corr*.decision_offset*

$(EVENRUN_PATCH): $(EVENRUN_NETLIST) $(ECO_FINAL_DB) flow/evenrun_patch.py
	mkdir -p $(@D)
	python3 flow/evenrun_patch.py --liberty $(SLOW_LIB) --released $(ECO_RESULTS)/6_final.v --new $(EVENRUN_NETLIST) \
	  --registers '$(EVENRUN_REGISTERS)' --tcl $@.new --summary $(@D)/patch.json > $(@D)/patch.log 2>&1 \
	  || { tail -20 $(@D)/patch.log; exit 1; }
	mv $@.new $@

# the ECO stage, as the flow variant evenrun: the patch placed and routed on release 1.0's final database,
# its own repair round, then fill, extraction and GDS as for release 1.0
EVENRUN_DB = $(EVENRUN_RESULTS)/5_route.odb
EVENRUN_FINAL_DB = $(EVENRUN_RESULTS)/6_final.odb
EVENRUN_INPUTS = $(ECO_FINAL_DB) $(EVENRUN_PATCH) $(MACRO_LIBS) $(EXTRACT_LEFS) flow/evenrun.tcl flow/extract.tcl \
                 flow/config.mk flow/layer_rc.tcl tools/tools.mk $(ECO_RC_RULES).max.calibre $(ECO_RC_RULES).min.calibre

.PHONY: evenrun evenrun-final evenrun-picture

$(STAMP_DIR)/evenrun.key: FORCE $(EVENRUN_PATCH)
	$(call write_key,$(EVENRUN_INPUTS),$(FLOW_THREADS))

$(EVENRUN_DB): $(STAMP_DIR)/evenrun.key
	rm -rf $(EVENRUN_RESULTS) $(EVENRUN_REPORTS)
	mkdir -p $(EVENRUN_RESULTS)
	EVENRUN_SOURCE=eco EVENRUN_PATCH=$(CURDIR)/$(EVENRUN_PATCH) EVENRUN_SLOW_RC_RULES=$(ECO_RC_RULES).max.calibre \
	  EVENRUN_FAST_RC_RULES=$(ECO_RC_RULES).min.calibre EVENRUN_EXTRACT_SCRIPT=$(CURDIR)/flow/extract.tcl \
	  $(ORFS) FLOW_VARIANT=evenrun run RUN_SCRIPT=$(CURDIR)/flow/evenrun.tcl RUN_LOG_NAME_STEM=5_evenrun \
	  > $(FLOW_DIR)/evenrun.log 2>&1 || { tail -20 $(FLOW_DIR)/evenrun.log; rm -f $@; exit 1; }

evenrun: $(EVENRUN_DB)

$(EVENRUN_FINAL_DB): $(EVENRUN_DB) flow/gds_pins.py
	$(ORFS) FLOW_VARIANT=evenrun do-finish do-gds || { rm -f $@; exit 1; }
	test -s $(EVENRUN_RESULTS)/6_final.def || { rm -f $@; exit 1; }
	python3 flow/gds_pins.py $(EVENRUN_RESULTS)/6_final.gds --top $(DESIGN_TOP) || { rm -f $@; exit 1; }

evenrun-final: $(EVENRUN_FINAL_DB)

# the changed bench on release 1.0's RTL and netlists, where its exact-mark and window checks must fail
EVENRUN_RELEASE10 = $(EVENRUN_DIR)/release10

.PHONY: evenrun-release10-check

evenrun-release10-check: $(EVENRUN_SRC)/design.json $(ECO_FINAL_DB)
	eco/even_run/apply.sh $(EVENRUN_RELEASE10)/src
	rm -rf $(EVENRUN_RELEASE10)/src/rtl
	cp -r rtl $(EVENRUN_RELEASE10)/src/rtl
	signoff run signoff/upland_rx_evenrun.toml -j 4 --only bench,gatesim -D design=$(EVENRUN_RELEASE10)/src/design.json \
	  -D synth=$(SYNTH_NETLIST) -D final=$(ECO_RESULTS)/6_final --out $(EVENRUN_RELEASE10)/signoff \
	  > $(EVENRUN_RELEASE10)/signoff.log 2>&1 || true
	python3 eco/even_run/expect_fail.py $(EVENRUN_RELEASE10)/signoff/report.json

# the ECO's layout with a square round each cell of the patch
evenrun-picture: $(EVENRUN_FINAL_DB) flow/picture.tcl
	PICTURE_MARK="evenrun_* u_corr*.third_match*" PICTURE_MARK_NAME='^(u_corr[0-9])' \
	  PICTURE_MARK_DEFAULT="decision gates" $(call draw_picture,$(EVENRUN_RESULTS)/6_final.def,$(EVENRUN_DIR)/evenrun.png)
