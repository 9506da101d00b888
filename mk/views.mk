# Engine views for the top: abstract and timing models of the routed engine

ENGINE_BUILD := build/$(ENGINE)
ENGINE_VIEWS := $(ENGINE_BUILD)/views
ENGINE_CORNERS := SS TT FF
ENGINE_VIEW_FILES := $(ENGINE_VIEWS)/$(ENGINE).lef $(foreach corner,$(ENGINE_CORNERS),$(ENGINE_VIEWS)/$(ENGINE)_$(corner).lib) \
  $(ENGINE_VIEWS)/$(ENGINE)_SS_budget.lib
ENGINE_VIEW_INPUTS := $(ENGINE_BUILD)/routed.odb constraints/me_engine.sdc flow/me_engine/views.tcl \
  flow/me_engine/setup.tcl $(wildcard flow/lib/*.tcl) scripts/engine_budgets.tcl scripts/views_sdc.tcl \
  scripts/split_supply_pins.py

.PHONY: views

# The top takes the routed engine as it stands, so that a top build never
# reruns the engine's flow.
ifneq ($(DESIGN),$(ENGINE))
$(ENGINE_BUILD)/routed.odb:
	@echo "no routed engine: run make DESIGN=$(ENGINE) route first"; exit 1
endif

$(ENGINE_VIEWS)/views.sum: FORCE | $(ENGINE_BUILD)/routed.odb
	$(call content_sum,$(ENGINE_VIEW_INPUTS),$(LAYOUT_VERSION))

$(ENGINE_VIEWS)/$(ENGINE).lef: $(ENGINE_VIEWS)/views.sum
	@mkdir -p $(ENGINE_BUILD)/logs
	DESIGN=$(ENGINE) BUILD_DIR=$(ENGINE_BUILD) ENGINE_VIEW=lef $(LAYOUT) flow/me_engine/views.tcl \
	  > $(ENGINE_BUILD)/logs/views_lef.log 2>&1 || { tail -20 $(ENGINE_BUILD)/logs/views_lef.log; exit 1; }

# Each corner's model is written in a session of its own
$(ENGINE_VIEWS)/$(ENGINE)_%.lib: $(ENGINE_VIEWS)/views.sum
	@mkdir -p $(ENGINE_BUILD)/logs
	DESIGN=$(ENGINE) BUILD_DIR=$(ENGINE_BUILD) ENGINE_VIEW=$* $(LAYOUT) flow/me_engine/views.tcl \
	  > $(ENGINE_BUILD)/logs/views_$*.log 2>&1 || { tail -20 $(ENGINE_BUILD)/logs/views_$*.log; exit 1; }
	@grep -E '^view ' $(ENGINE_BUILD)/logs/views_$*.log

# The budget model for the top's layout: the slow model with the budget
# groups' late arcs at their budgets. The SS session writes its table.
$(ENGINE_VIEWS)/$(ENGINE)_SS_budget.lib: $(ENGINE_VIEWS)/$(ENGINE)_SS.lib scripts/budget_model.py
	python3 scripts/budget_model.py $< $(ENGINE_VIEWS)/$(ENGINE)_SS_budget.tsv $@.new \
	  > $(ENGINE_BUILD)/logs/views_budget.log 2>&1 || { cat $(ENGINE_BUILD)/logs/views_budget.log; rm -f $@.new; exit 1; }
	@mv $@.new $@; cat $(ENGINE_BUILD)/logs/views_budget.log

views: $(ENGINE_VIEW_FILES)

# The top reads the budget model in synthesis and layout, and the abstract
# in layout
ifeq ($(LEVEL),seacliff_me)
$(BUILD)/synth.sum: $(ENGINE_VIEWS)/$(ENGINE)_SS_budget.lib
$(BUILD)/floorplan.sum: $(ENGINE_VIEWS)/$(ENGINE).lef
endif
