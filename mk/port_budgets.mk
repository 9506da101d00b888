# Engine port budgets measured on the final cluster

PORT_DIR ?= $(CHECK_DIR)/port_budgets
PORT_TOP_DEF ?= build/seacliff_me/final.def
PORT_ENGINE_DEF ?= build/me_engine/final.def
PORT_TOP_SPEF ?= build/seacliff_me/final.spef
PORT_ENGINE_SPEF ?= build/me_engine/final.spef
PORT_DOC ?= doc/port_budgets.rst

.PHONY: port-budgets test-port-budgets

# Netlists of both final layouts, for flat timing. Each is written again
# when its layout's content or path changes.
$(PORT_DIR)/me_engine.sum: FORCE
	$(call content_sum,$(PORT_ENGINE_DEF),)

$(PORT_DIR)/seacliff_me.sum: FORCE
	$(call content_sum,$(PORT_TOP_DEF),)

$(PORT_DIR)/me_engine.v: $(PORT_DIR)/me_engine.sum
	@$(call netlist_of,$(PORT_ENGINE_DEF),$@,) || { echo "port_budgets FAIL: no netlist of $(PORT_ENGINE_DEF) (see $(@:.v=.log))"; exit 1; }

$(PORT_DIR)/seacliff_me.v: $(PORT_DIR)/seacliff_me.sum
	@$(call netlist_of,$(PORT_TOP_DEF),$@,) || { echo "port_budgets FAIL: no netlist of $(PORT_TOP_DEF) (see $(@:.v=.log))"; exit 1; }

# $(call port_budgets,LOG,DOC,EDIT) measures every port group of the eight engines
port_budgets = PORT_TOP_NETLIST=$(PORT_DIR)/seacliff_me.v PORT_ENGINE_NETLIST=$(PORT_DIR)/me_engine.v \
  PORT_TOP_SPEF=$(PORT_TOP_SPEF) PORT_ENGINE_SPEF=$(PORT_ENGINE_SPEF) \
  PORT_SOURCE="$(PORT_TOP_DEF) and $(PORT_ENGINE_DEF), with $(PORT_TOP_SPEF) and $(PORT_ENGINE_SPEF)" \
  PORT_DOC=$(2) PORT_EDIT=$(3) $(TIMING) scripts/port_budgets.tcl > $(1) 2>&1

port-budgets: $(PORT_DIR)/me_engine.v $(PORT_DIR)/seacliff_me.v
	@$(call port_budgets,$(PORT_DIR)/port_budgets.log,$(PORT_DOC),); status=$$?; \
	  sed -n '/^Engine port budgets/,$$p' $(PORT_DIR)/port_budgets.log; \
	  grep -h '^port_budgets FAIL' $(PORT_DIR)/port_budgets.log; \
	  test $$status -eq 0 && grep -q '^port_budgets DONE' $(PORT_DIR)/port_budgets.log \
	  || { echo "port_budgets: no measurement (see $(PORT_DIR)/port_budgets.log)"; exit 1; }

# A group whose pattern matches no engine pin must stop the measurement
test-port-budgets: $(PORT_DIR)/me_engine.v $(PORT_DIR)/seacliff_me.v
	@mkdir -p $(CASE_DIR)
	@$(call port_budgets,$(CASE_DIR)/port_budgets_unmatched_group.log,,tests/cases/port_budgets_unmatched_group.tcl); \
	  status=$$?; $(call refused,port_budgets_unmatched_group,port_budgets,$(CASE_DIR)/port_budgets_unmatched_group.log,$$status,fill_tags\* matches no pin of u_engine0)

# Own check for make signoff: every group within its budget on the final cluster
.PHONY: check-port-budgets
check-port-budgets: port-budgets
	@if grep -q '^port_budgets DONE: .*, none over budget' $(PORT_DIR)/port_budgets.log; then \
	  echo "port_budgets PASS: every engine port group within its budget"; \
	else \
	  echo "port_budgets FAIL: $$(grep -h '^port_budgets DONE' $(PORT_DIR)/port_budgets.log | sed 's/^port_budgets DONE: //')"; exit 1; \
	fi
