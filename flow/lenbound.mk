# release 1.3: the capture-length bound as a metal-only change on release 1.2's final layout
LENBOUND_STAGE = $(LENBOUND_DIR)/stage
LENBOUND_RESULTS = $(FLOW_DIR)/results/sky130hd/upland_rx/lenbound
LENBOUND_REPORTS = $(FLOW_DIR)/reports/sky130hd/upland_rx/lenbound
LENBOUND_LEFS = $(TECH_LEF) $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

# spares searched round the capture controller, room cleared round a moved contact, the scratch region's
# margin and the routing rounds, in um where a length
LENBOUND_REACH = 150
LENBOUND_CLEAR = 3
LENBOUND_MARGIN = 30
LENBOUND_ROUNDS = 6

# the cone's form and how a taken contact leaves its tie (runs/lenbound.rst, Attempts)
LENBOUND_CONE = first
LENBOUND_TIES = rejoin

.PHONY: lenbound-route lenbound lenbound-final lenbound-picture

LENBOUND_ROUTE_INPUTS = $(SPARES_FINAL_DB) $(MACRO_LEFS) flow/lenbound_def.py flow/lenbound_map.py flow/lenbound_edit.py \
                        flow/lenbound_stage.py flow/lenbound_route.tcl flow/config.mk tools/tools.mk

$(STAMP_DIR)/lenbound_route.key: FORCE $(SPARES_FINAL_DB)
	$(call write_key,$(LENBOUND_ROUTE_INPUTS),$(FLOW_THREADS) $(LENBOUND_REACH) $(LENBOUND_CLEAR) $(LENBOUND_MARGIN) $(LENBOUND_ROUNDS) \
	  $(LENBOUND_CONE) $(LENBOUND_TIES))

# the mapping, the cut and the routing of the changed nets in a scratch layout of their region, in rounds,
# and the splice of the new wire into release 1.2's final DEF
$(LENBOUND_STAGE)/patched.def: $(STAMP_DIR)/lenbound_route.key
	rm -rf $(LENBOUND_STAGE)
	mkdir -p $(LENBOUND_STAGE)
	python3 flow/lenbound_stage.py --def $(SPARES_RESULTS)/6_final.def $(addprefix --lef ,$(LENBOUND_LEFS)) \
	  --folder $(LENBOUND_STAGE) --reach $(LENBOUND_REACH) --clear $(LENBOUND_CLEAR) --margin $(LENBOUND_MARGIN) \
	  --rounds $(LENBOUND_ROUNDS) --cone $(LENBOUND_CONE) --ties $(LENBOUND_TIES) --output $@.new \
	  --router "$(ORFS) FLOW_VARIANT=lenbound_scratch run RUN_SCRIPT=$(CURDIR)/flow/lenbound_route.tcl RUN_LOG_NAME_STEM=5_scratch" \
	  > $(LENBOUND_STAGE)/stage.log 2>&1 || { tail -20 $(LENBOUND_STAGE)/stage.log; exit 1; }
	python3 -c "import json; [print(name) for name in json.load(open('$(LENBOUND_STAGE)/summary.json')) if name != 'conflicts']" \
	  > $(LENBOUND_STAGE)/nets.txt
	mv $@.new $@

lenbound-route: $(LENBOUND_STAGE)/patched.def

# the patched layout as the flow variant lenbound, checked for antennas, then fill, reports and GDS
LENBOUND_DB = $(LENBOUND_RESULTS)/5_route.odb
LENBOUND_FINAL_DB = $(LENBOUND_RESULTS)/6_final.odb

$(LENBOUND_DB): $(LENBOUND_STAGE)/patched.def flow/lenbound.tcl
	rm -rf $(LENBOUND_RESULTS) $(LENBOUND_REPORTS)
	mkdir -p $(LENBOUND_RESULTS)
	LENBOUND_SOURCE=spares LENBOUND_DEF=$(CURDIR)/$< LENBOUND_NETS=$(CURDIR)/$(LENBOUND_STAGE)/nets.txt \
	  $(ORFS) FLOW_VARIANT=lenbound run RUN_SCRIPT=$(CURDIR)/flow/lenbound.tcl RUN_LOG_NAME_STEM=5_lenbound \
	  > $(FLOW_DIR)/lenbound.log 2>&1 || { tail -20 $(FLOW_DIR)/lenbound.log; rm -f $@; exit 1; }

lenbound: $(LENBOUND_DB)

$(LENBOUND_FINAL_DB): $(LENBOUND_DB) flow/gds_pins.py
	$(ORFS) FLOW_VARIANT=lenbound do-finish do-gds || { rm -f $@; exit 1; }
	test -s $(LENBOUND_RESULTS)/6_final.def || { rm -f $@; exit 1; }
	python3 flow/gds_pins.py $(LENBOUND_RESULTS)/6_final.gds --top $(DESIGN_TOP) || { rm -f $@; exit 1; }

lenbound-final: $(LENBOUND_FINAL_DB)

# the change's region with its spares labelled by cluster and its changed nets drawn
lenbound-picture: PICTURE_RESOLUTION = 0.25
lenbound-picture: $(LENBOUND_FINAL_DB) flow/picture.tcl
	PICTURE_MARK="$$(python3 -c "import json; print(' '.join(gate['spare'] for gate in json.load(open('$(LENBOUND_STAGE)/plan.json'))['gates']))")" \
	  PICTURE_MARK_NAME='^spare_((?:engines|capture|registers|front_end|grid)_[0-9]+)_' \
	  PICTURE_MARK_MAP="engines_ E capture_ C registers_ R front_end_ F grid_ G" PICTURE_MARK_SIZE=14 \
	  PICTURE_NETS=$(CURDIR)/$(LENBOUND_STAGE)/nets.txt PICTURE_AREA="1150 1290 1340 1440" \
	  $(call draw_picture,$(LENBOUND_RESULTS)/6_final.def,$(LENBOUND_DIR)/lenbound.png)

# a trial of the stage's routing with other settings, in a folder of its own, for the record of attempts
# (make lenbound-trial LENBOUND_TRIAL=build/lenbound/attempt1 LENBOUND_TIES=clean); nothing of it is released
LENBOUND_TRIAL = $(LENBOUND_DIR)/trial

.PHONY: lenbound-trial
lenbound-trial: $(SPARES_FINAL_DB)
	rm -rf $(LENBOUND_TRIAL)
	mkdir -p $(LENBOUND_TRIAL)
	python3 flow/lenbound_stage.py --def $(SPARES_RESULTS)/6_final.def $(addprefix --lef ,$(LENBOUND_LEFS)) \
	  --folder $(LENBOUND_TRIAL) --reach $(LENBOUND_REACH) --clear $(LENBOUND_CLEAR) --margin $(LENBOUND_MARGIN) \
	  --rounds $(LENBOUND_ROUNDS) --cone $(LENBOUND_CONE) --ties $(LENBOUND_TIES) --output $(LENBOUND_TRIAL)/patched.def \
	  --router "$(ORFS) FLOW_VARIANT=lenbound_trial run RUN_SCRIPT=$(CURDIR)/flow/lenbound_route.tcl RUN_LOG_NAME_STEM=5_scratch" \
	  > $(LENBOUND_TRIAL)/stage.log 2>&1 || { tail -20 $(LENBOUND_TRIAL)/stage.log; exit 1; }
	tail -1 $(LENBOUND_TRIAL)/stage.log
