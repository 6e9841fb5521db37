# trial late changes for sizing the spare cells of release 1.2, not released
CANDIDATES_DIR = build/candidates
CANDIDATES = length_bound waiting_irq
CANDIDATES_RELEASED = $(EVENRUN_RESULTS)/6_final
CANDIDATES_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
CANDIDATES_WORDS = 1024

# changed registers of each candidate, as patterns of the patch script
CANDIDATE_REGISTERS_length_bound = u_cap_ctrl.length[[]* u_cap_ctrl.state[[]*
CANDIDATE_REGISTERS_waiting_irq = u_regfile.irq_level* u_regfile.read_global[[]4]*

# the spare cluster's types and its planned count of each
SPARE_CELLS = sky130_fd_sc_hd__sdfrtp_2 sky130_fd_sc_hd__mux2_2 sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nor2_2 \
              sky130_fd_sc_hd__a21oi_2 sky130_fd_sc_hd__o21ai_2 sky130_fd_sc_hd__xor2_2 sky130_fd_sc_hd__inv_2 \
              sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__conb_1
SPARE_CLUSTER = sdfrtp_2=2 mux2_2=2 nand2_2=4 nor2_2=4 a21oi_2=2 o21ai_2=2 xor2_2=2 inv_2=4 buf_2=2 conb_1=1

# immediate, since each candidate's synthesis gives its prerequisites the copy's RTL_FILES
CANDIDATES_BASE_RTL := $(RTL_FILES)
CANDIDATES_BASE_SOURCES := $(DESIGN_JSON) $(RTL_FILES) $(shell find tb model tests -type f -not -name '*.pyc' | sort) \
                           $(wildcard eco/even_run/*) eco/spare_candidates/apply.sh

define candidate_rules
CANDIDATE_SOURCES_$(1) := $$(CANDIDATES_BASE_SOURCES) $$(wildcard eco/spare_candidates/$(1)/*)
CANDIDATE_RTL_$(1) := $$(addprefix $(CANDIDATES_DIR)/$(1)/src/,$$(CANDIDATES_BASE_RTL))
CANDIDATE_SYNTH_INPUTS_$(1) := $$(CANDIDATE_RTL_$(1)) $$(filter-out $$(DESIGN_JSON) $$(CANDIDATES_BASE_RTL),$$(SYNTH_INPUTS))

$(CANDIDATES_DIR)/$(1)/src.key: STAMP_DIR = $(CANDIDATES_DIR)/$(1)
$(CANDIDATES_DIR)/$(1)/src.key: FORCE
	$$(call write_key,$$(CANDIDATE_SOURCES_$(1)),$(CANDIDATES_DIR)/$(1)/src)

$(CANDIDATES_DIR)/$(1)/src/design.json: $(CANDIDATES_DIR)/$(1)/src.key
	eco/spare_candidates/apply.sh $(1) $(CANDIDATES_DIR)/$(1)/src

# synthesis with the base's settings
$(CANDIDATES_DIR)/$(1)/synth.key: STAMP_DIR = $(CANDIDATES_DIR)/$(1)
$(CANDIDATES_DIR)/$(1)/synth.key: FORCE $(CANDIDATES_DIR)/$(1)/src/design.json $$(MACRO_LIBS)
	$$(call write_key,$$(CANDIDATE_SYNTH_INPUTS_$(1)),$$(DESIGN_TOP) $$(SYNTH_THREADS) $$(SYNTH_DONT_USE))

$(CANDIDATES_DIR)/$(1)/synth/$$(DESIGN_TOP).v: SYNTH_DIR = $(CANDIDATES_DIR)/$(1)/synth
$(CANDIDATES_DIR)/$(1)/synth/$$(DESIGN_TOP).v: RTL_FILES := $$(CANDIDATE_RTL_$(1))
$(CANDIDATES_DIR)/$(1)/synth/$$(DESIGN_TOP).v: $(CANDIDATES_DIR)/$(1)/synth.key
	rm -rf $$(SYNTH_DIR)
	mkdir -p $$(SYNTH_DIR)
	$$(synthesize)

# the changed cones against release 1.1's final netlist, as the even-run patch finds them
# 65,536 samples, since a readback bit differs only for one address in 1,024 and one access state in four,
# which the patch script's 4,096 samples matched to the unchanged net
$(CANDIDATES_DIR)/$(1)/patch/patch.tcl: $(CANDIDATES_DIR)/$(1)/synth/$$(DESIGN_TOP).v $(CANDIDATES_RELEASED).v flow/evenrun_patch.py flow/candidates.mk
	mkdir -p $$(@D)
	python3 flow/evenrun_patch.py --liberty $$(SLOW_LIB) --released $(CANDIDATES_RELEASED).v \
	  --new $(CANDIDATES_DIR)/$(1)/synth/$$(DESIGN_TOP).v --registers $$(foreach pattern,$$(CANDIDATE_REGISTERS_$(1)),'$$(pattern)') \
	  --prefix $(1) --words $(CANDIDATES_WORDS) --tcl $$@.new --summary $$(@D)/patch.json > $$(@D)/patch.log 2>&1 || { tail -20 $$(@D)/patch.log; exit 1; }
	mv $$@.new $$@

# the cones as logic, mapped onto the spare types, then counted and placed against the released layout
$(CANDIDATES_DIR)/$(1)/spares/cone.v: $(CANDIDATES_DIR)/$(1)/patch/patch.tcl flow/spare_map.py
	mkdir -p $$(@D)
	python3 flow/spare_map.py cone --liberty $$(SLOW_LIB) --patch $$< --verilog $$@.new
	mv $$@.new $$@

$(CANDIDATES_DIR)/$(1)/spares/mapped.v: $(CANDIDATES_DIR)/$(1)/spares/cone.v tools/spare_map.tcl tools/tools.mk
	$$(call spare_map,$$<,$$@)

$(CANDIDATES_DIR)/$(1)/spares.json: $(CANDIDATES_DIR)/$(1)/spares/mapped.v $(CANDIDATES_RELEASED).def flow/spare_map.py
	python3 flow/spare_map.py count --liberty $$(SLOW_LIB) --patch $(CANDIDATES_DIR)/$(1)/patch/patch.tcl \
	  --released $(CANDIDATES_RELEASED).v --mapped $$< --def $(CANDIDATES_RELEASED).def --lef $(CANDIDATES_LEF) \
	  --spares $(SPARE_CELLS) --cluster $(SPARE_CLUSTER) --name $(1) --output $$@.new
	mv $$@.new $$@
endef

$(foreach name,$(CANDIDATES),$(eval $(call candidate_rules,$(name))))

.PHONY: candidates-src candidates-synth candidates-count candidates-bad-input

candidates-src: $(foreach name,$(CANDIDATES),$(CANDIDATES_DIR)/$(name)/src/design.json)

# one synthesis at a time, in the order of CANDIDATES
candidates-synth: $(foreach name,$(CANDIDATES),$(CANDIDATES_DIR)/$(name)/synth/$(DESIGN_TOP).v)

candidates-count: $(foreach name,$(CANDIDATES),$(CANDIDATES_DIR)/$(name)/spares.json)
	python3 flow/spare_map.py table $^

# the count seen to fail on cones that the spares cannot take
candidates-bad-input: $(CANDIDATES_DIR)/waiting_irq/spares.json
	python3 flow/spare_map.py bad-input --liberty $(SLOW_LIB) --patch $(CANDIDATES_DIR)/waiting_irq/patch/patch.tcl \
	  --released $(CANDIDATES_RELEASED).v --mapped $(CANDIDATES_DIR)/waiting_irq/spares/mapped.v \
	  --def $(CANDIDATES_RELEASED).def --lef $(CANDIDATES_LEF) --spares $(SPARE_CELLS) --cluster $(SPARE_CLUSTER) \
	  --name waiting_irq --folder $(CANDIDATES_DIR)/bad_input
