# layer-by-layer comparison of two final layouts, for metal-only changes
MASKS_DIR = build/masks
MASKS_METAL = met1.drawing,via.drawing,met2.drawing,via2.drawing,met3.drawing,via3.drawing,met4.drawing
MASKS_COMPARE = $(PYTHON_EXE) flow/mask_compare.py --threads 4 --allow $(MASKS_METAL)
PYTHON_EXE ?= python3

.PHONY: masks-spares masks-bad-input masks-metal-input

# release 1.2 against release 1.1, which must fail: the spares add cells, so base layers differ
masks-spares: $(SPARES_RESULTS)/6_final.gds $(EVENRUN_RESULTS)/6_final.gds flow/mask_compare.py
	@mkdir -p $(MASKS_DIR)
	$(MASKS_COMPARE) $(SPARES_RESULTS)/6_final.gds $(EVENRUN_RESULTS)/6_final.gds > $(MASKS_DIR)/spares.txt; \
	  status=$$?; tail -1 $(MASKS_DIR)/spares.txt; \
	  test $$status = 1 && grep -q '^FAIL .* 65/20 diff.drawing' $(MASKS_DIR)/spares.txt

# one poly box added inside a filler of release 1.2: must fail on poly alone
masks-bad-input: $(SPARES_RESULTS)/6_final.gds flow/mask_compare.py tests/masks/add_shape.py
	@mkdir -p $(MASKS_DIR)
	$(PYTHON_EXE) tests/masks/add_shape.py $< $(MASKS_DIR)/poly.gds --layer 66/20
	$(MASKS_COMPARE) $(MASKS_DIR)/poly.gds $< > $(MASKS_DIR)/poly.txt; \
	  status=$$?; tail -1 $(MASKS_DIR)/poly.txt; \
	  test $$status = 1 && grep -qx 'FAIL 1 of [0-9]* layers differ outside the allowed set: 66/20 poly.drawing ([0-9]* s)' $(MASKS_DIR)/poly.txt
	rm -f $(MASKS_DIR)/poly.gds

# one met2 box added the same way: must pass, with met2 as the only difference
masks-metal-input: $(SPARES_RESULTS)/6_final.gds flow/mask_compare.py tests/masks/add_shape.py
	@mkdir -p $(MASKS_DIR)
	$(PYTHON_EXE) tests/masks/add_shape.py $< $(MASKS_DIR)/met2.gds --layer 69/20
	$(MASKS_COMPARE) $(MASKS_DIR)/met2.gds $< > $(MASKS_DIR)/met2.txt; \
	  status=$$?; tail -1 $(MASKS_DIR)/met2.txt; \
	  test $$status = 0 && test "$$(grep -c ' allowed$$' $(MASKS_DIR)/met2.txt)" = 1 && grep -q '^ 69/20 .* allowed$$' $(MASKS_DIR)/met2.txt
	rm -f $(MASKS_DIR)/met2.gds

# release 1.3 against release 1.2: only met1 to met4 and their vias may differ, or the release stops
.PHONY: masks-lenbound
masks-lenbound: $(LENBOUND_FINAL_DB) $(SPARES_RESULTS)/6_final.gds flow/mask_compare.py
	@mkdir -p $(MASKS_DIR)
	$(MASKS_COMPARE) $(LENBOUND_RESULTS)/6_final.gds $(SPARES_RESULTS)/6_final.gds > $(MASKS_DIR)/lenbound.txt \
	  || { tail -3 $(MASKS_DIR)/lenbound.txt; exit 1; }
	tail -1 $(MASKS_DIR)/lenbound.txt
