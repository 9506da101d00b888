# Finish stage, GDS and the engine's sign-off run

.PHONY: finish gds signoff-engine final-image

# Fill, final checks, final database and DEF
$(BUILD)/finish.sum: $(BUILD)/routed.odb FORCE
	$(call content_sum,$(BUILD)/routed.odb $(SDC) $(FLOW_LIB) $(FLOW)/finish.tcl,$(LAYOUT_VERSION) $(THREADS))

$(BUILD)/final.odb: $(BUILD)/finish.sum
	@mkdir -p $(LOGS)
	rm -f $(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.gds
	$(LAYOUT) $(FLOW)/finish.tcl > $(LOGS)/finish.log 2>&1 || { tail -20 $(LOGS)/finish.log; exit 1; }
	@grep -E '^(check |final )' $(LOGS)/finish.log

finish: $(BUILD)/final.odb

# GDS: the final DEF streamed with the platform's layer map, and the cells'
# layouts merged in. The fakeram macros have no layout in the platform, so
# they stay empty cells and are judged by their LEF.
GDS_CELLS := $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# KLayout finds the LEF files relative to the DEF's folder, so the
# technology file is written there at run time.
$(BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(GDS_LEFS) --reference-dir $(BUILD)

$(BUILD)/final.gds: $(BUILD)/final.odb $(BUILD)/klayout.lyt $(GDS_CELLS)
	@mkdir -p $(LOGS)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD)/final.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	  -rd tech_file=$(BUILD)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/gds.log 2>&1 \
	  || { tail -20 $(LOGS)/gds.log; rm -f $@; exit 1; }
	@if grep -iE '^\[error\]|warning.*via' $(LOGS)/gds.log; then rm -f $@; exit 1; fi

gds: $(BUILD)/final.gds

# Every check of the sign-off command on the engine, one run at a time
signoff-engine:
	$(MAKE) DESIGN=me_engine gds
	signoff run signoff/me_engine.toml -j $(THREADS)

# Picture of the finished layout
$(BUILD)/images/final.png: $(BUILD)/final.odb scripts/final_image.tcl
	@mkdir -p $(@D) $(LOGS)
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/final_image.tcl > $(LOGS)/final_image.log 2>&1 \
	  || { tail -20 $(LOGS)/final_image.log; exit 1; }

final-image: $(BUILD)/images/final.png
