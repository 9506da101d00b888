# Floorplan and scan targets of the placed top

TOP_BUILD := build/$(TOP)
TOP_CHECK_DIR ?= $(CHECK_DIR)/top_floorplan/$(TOP)
TOP_ROTATED_LOG = $(TOP_CHECK_DIR)/check_top_rotated_engine.log
TOP_OTHER_LEVEL = $(if $(filter %_64,$(TOP)),seacliff_me,seacliff_me_64)
TOP_OTHER_LOG = $(TOP_CHECK_DIR)/check_top_$(TOP_OTHER_LEVEL)_die.log

.PHONY: check-top-floorplan test-check-top-floorplan

# The top is placed by a make call of its own
ifneq ($(DESIGN),$(TOP))
$(TOP_BUILD)/placed.odb:
	@echo "no placed top: run make DESIGN=$(TOP) place first"; exit 1
endif

check-top-floorplan: $(TOP_BUILD)/placed.odb
	DESIGN=$(TOP) BUILD_DIR=$(TOP_BUILD) openroad -no_splash -exit scripts/check_top_floorplan.tcl

# The check must refuse a bottom-row engine turned R0, on its orientation and
# on its pins, which then face the south strip, and the top held to the other
# width's die on that alone
test-check-top-floorplan: $(TOP_BUILD)/placed.odb
	@mkdir -p $(TOP_CHECK_DIR)
	@if DESIGN=$(TOP) BUILD_DIR=$(TOP_BUILD) CHECK_EDIT=tests/cases/top_floorplan_rotated_engine.tcl \
	    openroad -no_splash -exit scripts/check_top_floorplan.tcl > $(TOP_ROTATED_LOG) 2>&1; then \
	  echo "check_top_floorplan passed a rotated engine"; exit 1; \
	fi
	@grep -E '^FAIL' $(TOP_ROTATED_LOG) || { echo "check_top_floorplan gave no verdict (see $(TOP_ROTATED_LOG))"; exit 1; }
	@grep -qE '^FAIL  engine_orientation +u_engine5 is R0, not MX' $(TOP_ROTATED_LOG) \
	  || { echo "check_top_floorplan missed the orientation of u_engine5"; exit 1; }
	@grep -qE '^FAIL  engine_pins +u_engine5 has [0-9]+ pins off its upper edge' $(TOP_ROTATED_LOG) \
	  || { echo "check_top_floorplan missed the pins of u_engine5"; exit 1; }
	@echo "check_top_floorplan refused the rotated engine"
	@if CHECK_LEVEL=$(TOP_OTHER_LEVEL) DESIGN=$(TOP) BUILD_DIR=$(TOP_BUILD) \
	    openroad -no_splash -exit scripts/check_top_floorplan.tcl > $(TOP_OTHER_LOG) 2>&1; then \
	  echo "check_top_floorplan passed $(TOP) on the die of $(TOP_OTHER_LEVEL)"; exit 1; \
	fi
	@grep -E '^FAIL' $(TOP_OTHER_LOG) || { echo "check_top_floorplan gave no verdict (see $(TOP_OTHER_LOG))"; exit 1; }
	@test "$$(grep -cE '^FAIL' $(TOP_OTHER_LOG))" -eq 1 && grep -qE '^FAIL  die_outline ' $(TOP_OTHER_LOG) \
	  || { echo "check_top_floorplan refused $(TOP) on $(TOP_OTHER_LEVEL)'s targets for another reason than the die"; exit 1; }
	@echo "check_top_floorplan refused $(TOP) on the die of $(TOP_OTHER_LEVEL)"
