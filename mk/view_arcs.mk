# Worst arcs of both widths' SS top models against the port budgets, from
# revision A's hand-off folders and final tops under BUILD_ROOT

VIEW_ARCS_DIR ?= build/view_arcs
VIEW_ARCS_TOPS := seacliff_me seacliff_me_64
VIEW_ARCS_TABLE := $(VIEW_ARCS_DIR)/view_arcs.rst
VIEW_ARCS_THREADS := 2

.PHONY: view-arcs test-view-arcs

# $(call view_arcs_handoff,TOP) is the top's revision A hand-off folder
view_arcs_handoff = $(BUILD_ROOT)/handoff/rev_a$(if $(filter %_64,$(1)),_64)
view_arcs_model = $(call view_arcs_handoff,$(1))/$(1)_SS.lib
view_arcs_units = $(if $(filter %_64,$(1)),64,32)

# Budgets and mean clock arrival of each final top, in a session of its own
$(VIEW_ARCS_DIR)/%.tsv: override THREADS := $(VIEW_ARCS_THREADS)
$(VIEW_ARCS_DIR)/%.tsv: FORCE
	@mkdir -p $(@D)
	@rm -f $@
	@DESIGN=$* BUILD_DIR=$(BUILD_ROOT)/$* VIEW_ARCS_OUT=$@ VIEW_ARCS_SPEF=$(call view_arcs_handoff,$*)/$*_SS.spef \
	  VIEW_ARCS_ENGINE_LIB=$(call view_arcs_handoff,$*)/$(subst seacliff_me,me_engine,$*)_SS.lib \
	  $(LAYOUT) scripts/view_budgets.tcl > $(@:.tsv=.log) 2>&1 \
	  || { grep -h '^view_budgets FAIL' $(@:.tsv=.log) || echo "view_budgets FAIL: no budgets of $* (see $(@:.tsv=.log))"; exit 1; }
	@grep -h '^view_budgets: ' $(@:.tsv=.log)

view-arcs: $(VIEW_ARCS_TOPS:%=$(VIEW_ARCS_DIR)/%.tsv)
	@rm -f $(VIEW_ARCS_TABLE)
	@$(PYTHON) scripts/view_arcs.py $(foreach top,$(VIEW_ARCS_TOPS),--width $(call view_arcs_units,$(top)) \
	  $(call view_arcs_model,$(top)) $(VIEW_ARCS_DIR)/$(top).tsv) --out $(VIEW_ARCS_TABLE) > $(VIEW_ARCS_DIR)/view_arcs.log 2>&1; \
	  status=$$?; cat $(VIEW_ARCS_DIR)/view_arcs.log; exit $$status
	@echo "view_arcs: table in $(VIEW_ARCS_TABLE)"

# The 32-unit model without the arcs of res_ready must be refused
VIEW_ARCS_CASE := $(CASE_DIR)/view_arcs_res_ready

test-view-arcs: $(VIEW_ARCS_DIR)/seacliff_me.tsv
	@mkdir -p $(CASE_DIR)
	@$(PYTHON) tests/cases/liberty_without_arcs.py $(call view_arcs_model,seacliff_me) $(VIEW_ARCS_CASE).lib res_ready \
	  > $(VIEW_ARCS_CASE).log 2>&1 || { cat $(VIEW_ARCS_CASE).log; echo "view_arcs_res_ready: no case made"; exit 1; }
	@$(PYTHON) scripts/view_arcs.py --width 32 $(VIEW_ARCS_CASE).lib $(VIEW_ARCS_DIR)/seacliff_me.tsv \
	  --out $(VIEW_ARCS_CASE).rst >> $(VIEW_ARCS_CASE).log 2>&1; \
	  status=$$?; $(call refused,view_arcs_res_ready,view_arcs,$(VIEW_ARCS_CASE).log,$$status,res_ready .*no setup_rising arc)
