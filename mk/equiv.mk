# Equivalence of a layout netlist with the RTL

.PHONY: equiv test-equiv

# EQUIV_STAGE names the layout database to prove (placed, cts, routed)
EQUIV_STAGE ?= placed
EQUIV_DIR ?= $(BUILD)/equiv
EQUIV_HINTS ?= $(BUILD)/stages
EQUIV_WALL ?= 300

# Functional mode, so the scan outputs carry nothing that the RTL drives
EQUIV_CONSTANTS := scan_en: 0
EQUIV_REMOVE_PORTS := scan_out

EQUIV_ENV = RTL="$(RTL)" MACRO_LIBS="$(MACRO_LIBS)" EQUIV_HINTS=$(EQUIV_HINTS) EQUIV_WALL=$(EQUIV_WALL) \
  EQUIV_CONSTANTS="$(EQUIV_CONSTANTS)" EQUIV_REMOVE_PORTS="$(EQUIV_REMOVE_PORTS)"

$(EQUIV_DIR)/$(EQUIV_STAGE).v: $(BUILD)/$(EQUIV_STAGE).odb
	tools/equiv.sh netlist $< $@

equiv: $(EQUIV_DIR)/$(EQUIV_STAGE).v
	@$(EQUIV_ENV) tools/equiv.sh prove $< $(EQUIV_DIR)/$(EQUIV_STAGE)

# One AND gate of the netlist made an OR: the proof must find the difference
# (exit 1), and a pass or no answer fails the test. Finding it takes about
# 200 s against 25 s for the proof of the intact netlist, so the test gets a
# larger budget.
test-equiv: EQUIV_WALL = 600
test-equiv: $(EQUIV_DIR)/$(EQUIV_STAGE).v
	python3 tests/cases/equiv_and_to_or.py $< $(EQUIV_DIR)/and_to_or/netlist.v
	@status=0; $(EQUIV_ENV) tools/equiv.sh prove $(EQUIV_DIR)/and_to_or/netlist.v $(EQUIV_DIR)/and_to_or || status=$$?; \
	if [ $$status -ne 1 ]; then echo "equiv: the changed gate gave exit $$status, not 1"; exit 1; fi
	@echo "equiv: the changed gate was found"
