# Engine port budgets measured on the final cluster

PORT_DIR ?= $(CHECK_DIR)/port_budgets
PORT_TOP_DEF ?= $(LAYOUT_OF_$(TOP))/final.def
PORT_ENGINE_DEF ?= $(LAYOUT_OF_$(ENGINE))/final.def
PORT_TOP_SPEF ?= $(LAYOUT_OF_$(TOP))/final.spef
PORT_ENGINE_SPEF ?= $(LAYOUT_OF_$(ENGINE))/final.spef

# Seacliff-ME 64 has a document of its own
PORT_DOC ?= doc/port_budgets$(WIDTH).rst
PORT_COMMAND := make $(if $(WIDTH),DESIGN=$(TOP) )port-budgets
PORT_TITLE := Engine port budgets on the final cluster$(if $(WIDTH), of Seacliff-ME 64)

.PHONY: port-budgets test-port-budgets

# Netlists of both final layouts, for flat timing. Each is written again
# when its layout's content or path changes.
$(PORT_DIR)/$(ENGINE).sum: FORCE
	$(call content_sum,$(PORT_ENGINE_DEF),)

$(PORT_DIR)/$(TOP).sum: FORCE
	$(call content_sum,$(PORT_TOP_DEF),)

$(PORT_DIR)/$(ENGINE).v: $(PORT_DIR)/$(ENGINE).sum
	@$(call netlist_of,$(PORT_ENGINE_DEF),$@,) || { echo "port_budgets FAIL: no netlist of $(PORT_ENGINE_DEF) (see $(@:.v=.log))"; exit 1; }

$(PORT_DIR)/$(TOP).v: $(PORT_DIR)/$(TOP).sum
	@$(call netlist_of,$(PORT_TOP_DEF),$@,) || { echo "port_budgets FAIL: no netlist of $(PORT_TOP_DEF) (see $(@:.v=.log))"; exit 1; }

# $(call port_budgets,LOG,DOC,EDIT) measures every port group of the eight engines
port_budgets = PORT_TOP=$(TOP) PORT_ENGINE=$(ENGINE) PORT_TOP_NETLIST=$(PORT_DIR)/$(TOP).v PORT_ENGINE_NETLIST=$(PORT_DIR)/$(ENGINE).v \
  PORT_TOP_SPEF=$(PORT_TOP_SPEF) PORT_ENGINE_SPEF=$(PORT_ENGINE_SPEF) \
  PORT_SOURCE="$(PORT_TOP_DEF) and $(PORT_ENGINE_DEF), with $(PORT_TOP_SPEF) and $(PORT_ENGINE_SPEF)" \
  PORT_COMMAND="$(PORT_COMMAND)" PORT_TITLE="$(PORT_TITLE)" \
  PORT_DOC=$(2) PORT_EDIT=$(3) $(TIMING) scripts/port_budgets.tcl > $(1) 2>&1

port-budgets: $(PORT_DIR)/$(ENGINE).v $(PORT_DIR)/$(TOP).v
	@$(call port_budgets,$(PORT_DIR)/port_budgets.log,$(PORT_DOC),); status=$$?; \
	  sed -n '/^Engine port budgets/,$$p' $(PORT_DIR)/port_budgets.log; \
	  grep -h '^port_budgets FAIL' $(PORT_DIR)/port_budgets.log; \
	  test $$status -eq 0 && grep -q '^port_budgets DONE' $(PORT_DIR)/port_budgets.log \
	  || { echo "port_budgets: no measurement (see $(PORT_DIR)/port_budgets.log)"; exit 1; }

# A group whose pattern matches no engine pin must stop the measurement
test-port-budgets: $(PORT_DIR)/$(ENGINE).v $(PORT_DIR)/$(TOP).v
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
