# Seacliff-ME build

DESIGN ?= me_engine
THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

include tools/tools.mk

# Seacliff-ME 64's levels (me_engine_64, seacliff_me_64) take the 32-unit
# levels' sources, constraints and flow, with SEACLIFF_ME_64 defined
WIDTH := $(if $(filter %_64,$(DESIGN)),_64)
LEVEL := $(patsubst %_64,%,$(DESIGN))
ENGINE := me_engine$(WIDTH)
TOP := seacliff_me$(WIDTH)
DEFINES := $(if $(WIDTH),SEACLIFF_ME_64=1)
FLOW := flow/$(LEVEL)

BUILD := build/$(DESIGN)
LOGS := $(BUILD)/logs
SDC := constraints/$(LEVEL).sdc
MACROS := fakeram_256x128 fakeram7_64x256 fakeram_32x46
MACRO_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
RESET = core_rst_n

# RTL files of a level, in the order of its design file
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
RTL = $(call design_files,$(DESIGN))

export DESIGN THREADS PLATFORM_DIR DEFINES FLOW
export BUILD_DIR := $(BUILD)

.PHONY: all synth floorplan place cts route images check-floorplan test-check-floorplan early model test clean-$(DESIGN) FORCE
FORCE:

all: place images check-floorplan

# Each stage reruns when the content of its inputs changes. A stage's sum
# file is rewritten only then, so its date alone moves the stage.
define content_sum
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOW_LIB := $(wildcard flow/lib/*.tcl) $(FLOW)/setup.tcl
LAYOUT_INPUTS =

# Synthesis
$(BUILD)/synth.sum: FORCE
	$(call content_sum,$(RTL) $(SDC) $(MACRO_LIBS) tools/synth.tcl tools/tools.mk,$(strip $(SYNTHESIS_VERSION) $(MACROS) $(DEFINES)))

$(BUILD)/synth.v: $(BUILD)/synth.sum
	@mkdir -p $(LOGS)
	RTL="$(RTL)" SDC=$(SDC) MACRO_LIBS="$(MACRO_LIBS)" RESET="$(RESET)" STAGE_DIR=$(BUILD) \
	  LIB_DIR=$(PLATFORM_DIR)/lib/NLDM SIGNOFF_SDC_HELPER=/opt/signoff/sdc.tcl \
	  $(SYNTHESIS) > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }
	@cat $(BUILD)/reports/synth_results.rpt

synth: $(BUILD)/synth.v

# Floorplan, power grid and scan flops
$(BUILD)/floorplan.sum: $(BUILD)/synth.v FORCE
	$(call content_sum,$(BUILD)/synth.v $(SDC) $(FLOW_LIB) $(LAYOUT_INPUTS) $(FLOW)/floorplan.tcl $(FLOW)/pdn.tcl,$(LAYOUT_VERSION) $(THREADS))

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.sum
	@mkdir -p $(LOGS)
	$(LAYOUT) $(FLOW)/floorplan.tcl > $(LOGS)/floorplan.log 2>&1 || { tail -20 $(LOGS)/floorplan.log; exit 1; }
	@grep -E '^(outline|floorplan )' $(LOGS)/floorplan.log

floorplan: $(BUILD)/floorplan.odb

# Placement with scan chains
$(BUILD)/place.sum: $(BUILD)/floorplan.odb FORCE
	$(call content_sum,$(BUILD)/floorplan.odb $(SDC) $(FLOW_LIB) $(LAYOUT_INPUTS) $(FLOW)/place.tcl,$(LAYOUT_VERSION) $(THREADS))

$(BUILD)/placed.odb: $(BUILD)/place.sum
	@mkdir -p $(LOGS)
	$(LAYOUT) $(FLOW)/place.tcl > $(LOGS)/place.log 2>&1 || { tail -20 $(LOGS)/place.log; exit 1; }
	@grep -E '^(scan|placed |overflow)' $(LOGS)/place.log

place: $(BUILD)/placed.odb

# Clock tree with setup and hold repair
$(BUILD)/cts.sum: $(BUILD)/placed.odb FORCE
	$(call content_sum,$(BUILD)/placed.odb $(SDC) $(FLOW_LIB) $(LAYOUT_INPUTS) $(FLOW)/cts.tcl,$(LAYOUT_VERSION) $(THREADS))

$(BUILD)/cts.odb: $(BUILD)/cts.sum
	@mkdir -p $(LOGS)
	$(LAYOUT) $(FLOW)/cts.tcl > $(LOGS)/cts.log 2>&1 || { tail -20 $(LOGS)/cts.log; exit 1; }
	@grep -E '^cts ' $(LOGS)/cts.log

cts: $(BUILD)/cts.odb

# Routing
$(BUILD)/route.sum: $(BUILD)/cts.odb FORCE
	$(call content_sum,$(BUILD)/cts.odb $(SDC) $(FLOW_LIB) $(LAYOUT_INPUTS) $(FLOW)/route.tcl,$(LAYOUT_VERSION) $(THREADS))

$(BUILD)/routed.odb: $(BUILD)/route.sum
	@mkdir -p $(LOGS)
	$(LAYOUT) $(FLOW)/route.tcl > $(LOGS)/route.log 2>&1 || { tail -20 $(LOGS)/route.log; exit 1; }
	@grep -E '^routed ' $(LOGS)/route.log

route: $(BUILD)/routed.odb

# Pictures of the placed layout, drawn by OpenROAD from the DEF
$(BUILD)/images.sum: $(BUILD)/placed.odb FORCE
	$(call content_sum,$(BUILD)/placed.def flow/lib/images.tcl $(FLOW)/setup.tcl $(LAYOUT_INPUTS),)

$(BUILD)/images/placed.png: $(BUILD)/images.sum
	@mkdir -p $(@D) $(LOGS)
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/lib/images.tcl > $(LOGS)/images.log 2>&1 || { tail -20 $(LOGS)/images.log; exit 1; }

images: $(BUILD)/images/placed.png

# Floorplan and scan targets, on the placed design
check-floorplan: $(BUILD)/placed.odb
	openroad -no_splash -exit scripts/check_floorplan.tcl

# The check must refuse a layout with a misplaced bank, for the right reasons.
# Its log goes with the other checks' logs, outside the layout's build.
FLOORPLAN_CASE_LOG = $(CHECK_DIR)/floorplan/$(DESIGN)/check_misplaced_bank.log

test-check-floorplan: $(BUILD)/placed.odb
	@mkdir -p $(dir $(FLOORPLAN_CASE_LOG))
	@if CHECK_EDIT=tests/cases/floorplan_misplaced_bank.tcl openroad -no_splash -exit scripts/check_floorplan.tcl \
	    > $(FLOORPLAN_CASE_LOG) 2>&1; then \
	  echo "check_floorplan passed a misplaced bank"; exit 1; \
	fi
	@grep -E '^FAIL' $(FLOORPLAN_CASE_LOG)
	@for item in bank_orientation pin_channels keep_outs; do \
	  grep -q "^FAIL  $$item " $(FLOORPLAN_CASE_LOG) || { echo "check_floorplan missed $$item"; exit 1; }; \
	done
	@echo "check_floorplan refused the misplaced bank"

# Constraints and taps of the placed design
early: $(BUILD)/placed.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/placed.def

model:
	bash model/murphi/run.sh $(abspath build/model)

test: ci

clean-$(DESIGN):
	rm -rf $(BUILD)

# Later stages, views and own checks
-include mk/*.mk
