# Revision B layout: the engine patched into revision A's final layout, its
# views, and the frozen top with the patched engine merged in. DESIGN's
# width picks the levels: me_engine and seacliff_me, or Seacliff-ME 64's.

REVB ?= build/revb
REVB_ENGINE ?= $(REVB)/$(ENGINE)
REVA_ENGINE := build/$(ENGINE)
REVA_TOP := build/$(TOP)
REVB_TOP := $(REVB)/$(TOP)
REVB_VIEWS := $(REVB_ENGINE)/views
ECO_THREADS := 4
ECO_LIBERTY = $(foreach flavor,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavor)_SS_nldm_*.lib*))) $(MACRO_LIBS)

# Layouts merged into the GDS, with the LEF files that KLayout reads
REVB_GDS_CELLS := $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
REVB_CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
REVB_ENGINE_LEFS := $(REVB_CELL_LEFS) $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
REVB_TOP_LEFS := $(REVB_CELL_LEFS) $(REVB_VIEWS)/$(ENGINE).lef

ECO_INPUTS := $(REVA_ENGINE)/final.odb $(REVA_ENGINE)/scan_chains.txt constraints/me_engine.sdc \
  flow/me_engine/eco.tcl flow/me_engine/setup.tcl $(wildcard flow/lib/*.tcl)

.PHONY: revb-eco revb-views revb-top-gds

# Revision A's engine and top as they stand; a revision B build never reruns them
ifneq ($(DESIGN),$(ENGINE))
$(REVA_ENGINE)/final.odb $(REVA_ENGINE)/scan_chains.txt:
	@echo "no revision A engine: run make DESIGN=$(ENGINE) finish first"; exit 1
endif
ifneq ($(DESIGN),$(TOP))
$(REVA_TOP)/final.def:
	@echo "no revision A top: run make DESIGN=$(TOP) finish first"; exit 1
endif

# Edit list: the cones of revision B's netlist that differ from revision A's
# final layout, read from its DEF, with scan_en held low as in functional use
$(REVB_ENGINE)/eco_edits.sum: $(REVB_ENGINE)/synth.v $(REVA_ENGINE)/final.odb FORCE
	$(call content_sum,$(REVB_ENGINE)/synth.v $(REVA_ENGINE)/final.def scripts/eco_cones.py,)

$(REVB_ENGINE)/eco_edits.tcl: $(REVB_ENGINE)/eco_edits.sum
	@mkdir -p $(REVB_ENGINE)/logs $(REVB_ENGINE)/reports
	python3 scripts/eco_cones.py --old $(REVA_ENGINE)/final.def --new $(REVB_ENGINE)/synth.v \
	  --hold scan_en=0 --liberty $(ECO_LIBERTY) --out $@ --report $(REVB_ENGINE)/reports/eco_cones.rpt \
	  > $(REVB_ENGINE)/logs/eco_cones.log 2>&1 || { tail -20 $(REVB_ENGINE)/logs/eco_cones.log; exit 1; }
	@grep -E '^(sinks|registers|substitutions|patch):' $(REVB_ENGINE)/logs/eco_cones.log

# The ECO: patch, placement, clock and scan hookup, repair, routing, fill
$(REVB_ENGINE)/eco.sum: $(REVB_ENGINE)/eco_edits.tcl $(REVA_ENGINE)/final.odb FORCE
	$(call content_sum,$(REVB_ENGINE)/eco_edits.tcl $(ECO_INPUTS),$(LAYOUT_VERSION) $(ECO_THREADS))

$(REVB_ENGINE)/final.odb: private override THREADS := $(ECO_THREADS)
$(REVB_ENGINE)/final.odb: $(REVB_ENGINE)/eco.sum
	@mkdir -p $(REVB_ENGINE)/logs
	rm -f $(REVB_ENGINE)/final.odb $(REVB_ENGINE)/final.def $(REVB_ENGINE)/final.gds
	DESIGN=$(ENGINE) BUILD_DIR=$(REVB_ENGINE) ECO_START=$(REVA_ENGINE)/final.odb ECO_EDITS=$(REVB_ENGINE)/eco_edits.tcl \
	  ECO_START_CHAINS=$(REVA_ENGINE)/scan_chains.txt $(LAYOUT) flow/me_engine/eco.tcl > $(REVB_ENGINE)/logs/eco.log 2>&1 \
	  || { tail -20 $(REVB_ENGINE)/logs/eco.log; exit 1; }
	@grep -E '^(eco (edits|sweep|timing|figures|chains)|check |final )' $(REVB_ENGINE)/logs/eco.log

$(REVB_ENGINE)/scan_chains.txt: $(REVB_ENGINE)/final.odb

# GDS by the merge of the finish stage, with the technology file beside the DEF
$(REVB_ENGINE)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(REVB_ENGINE_LEFS) --reference-dir $(REVB_ENGINE)

$(REVB_ENGINE)/final.gds: $(REVB_ENGINE)/final.odb $(REVB_ENGINE)/klayout.lyt $(REVB_GDS_CELLS)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(ENGINE) -rd in_def=$(REVB_ENGINE)/final.def \
	  -rd in_files="$(REVB_GDS_CELLS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	  -rd tech_file=$(REVB_ENGINE)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > $(REVB_ENGINE)/logs/gds.log 2>&1 \
	  || { tail -20 $(REVB_ENGINE)/logs/gds.log; rm -f $@; exit 1; }
	@if grep -iE '^\[error\]|warning.*via' $(REVB_ENGINE)/logs/gds.log; then rm -f $@; exit 1; fi

revb-eco: $(REVB_ENGINE)/final.gds

# Views of the patched engine, each corner in a session of its own. The
# views script reads the routed stage, which here is the final database.
REVB_VIEW_FILES := $(REVB_VIEWS)/$(ENGINE).lef $(foreach corner,SS TT FF,$(REVB_VIEWS)/$(ENGINE)_$(corner).lib)

$(REVB_ENGINE)/routed.odb: $(REVB_ENGINE)/final.odb
	cp $< $@

$(REVB_VIEWS)/views.sum: $(REVB_ENGINE)/routed.odb FORCE
	$(call content_sum,$(REVB_ENGINE)/routed.odb constraints/me_engine.sdc flow/me_engine/views.tcl flow/me_engine/setup.tcl \
	  $(wildcard flow/lib/*.tcl) scripts/engine_budgets.tcl scripts/views_sdc.tcl scripts/split_supply_pins.py,$(LAYOUT_VERSION))

$(REVB_VIEWS)/$(ENGINE).lef: $(REVB_VIEWS)/views.sum
	DESIGN=$(ENGINE) BUILD_DIR=$(REVB_ENGINE) ENGINE_VIEW=lef $(LAYOUT) flow/me_engine/views.tcl \
	  > $(REVB_ENGINE)/logs/views_lef.log 2>&1 || { tail -20 $(REVB_ENGINE)/logs/views_lef.log; exit 1; }

$(REVB_VIEWS)/$(ENGINE)_%.lib: $(REVB_VIEWS)/views.sum
	DESIGN=$(ENGINE) BUILD_DIR=$(REVB_ENGINE) ENGINE_VIEW=$* $(LAYOUT) flow/me_engine/views.tcl \
	  > $(REVB_ENGINE)/logs/views_$*.log 2>&1 || { tail -20 $(REVB_ENGINE)/logs/views_$*.log; exit 1; }
	@grep -E '^view ' $(REVB_ENGINE)/logs/views_$*.log

revb-views: $(REVB_VIEW_FILES)

# Top of revision B: revision A's final top, unchanged, with the patched
# engine's abstract and GDS. The DEF is copied so that the technology file
# can name the LEF files from the DEF's folder.
$(REVB_TOP)/final.def: $(REVA_TOP)/final.def
	@mkdir -p $(@D)
	cp $< $@

$(REVB_TOP)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(REVB_VIEWS)/$(ENGINE).lef
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(REVB_TOP_LEFS) --reference-dir $(REVB_TOP)

$(REVB_TOP)/final.gds: $(REVB_TOP)/final.def $(REVB_TOP)/klayout.lyt $(REVB_ENGINE)/final.gds $(REVB_GDS_CELLS)
	@mkdir -p $(REVB_TOP)/logs
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(REVB_TOP)/final.def \
	  -rd in_files="$(REVB_GDS_CELLS) $(REVB_ENGINE)/final.gds" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	  -rd tech_file=$(REVB_TOP)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > $(REVB_TOP)/logs/gds.log 2>&1 \
	  || { tail -20 $(REVB_TOP)/logs/gds.log; rm -f $@; exit 1; }
	@if grep -iE '^\[error\]|warning.*via' $(REVB_TOP)/logs/gds.log; then rm -f $@; exit 1; fi

revb-top-gds: $(REVB_TOP)/final.gds

# The four-state check and the scan shift simulation on revision B's final
# engine, alone and in the frozen top
REVB_CHECKS = $(MAKE) --no-print-directory LAYOUT_OF_$(ENGINE)=$(REVB_ENGINE) CHECK_DIR=$(REVB)/checks$(WIDTH)
.PHONY: revb-checks
revb-checks: $(REVB_ENGINE)/final.odb
	@$(REVB_CHECKS) DESIGN=$(ENGINE) check-reset-x-layout
	@$(REVB_CHECKS) DESIGN=$(ENGINE) check-scan-shift
	@$(REVB_CHECKS) DESIGN=$(TOP) check-scan-shift

