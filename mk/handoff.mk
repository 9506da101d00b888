# Hand-off views of both revisions at both widths, gathered under build/handoff

HANDOFF := build/handoff
HANDOFF_CORNERS := SS TT FF

.PHONY: handoff handoff-a handoff-b handoff-a-64 handoff-b-64 test-check-handoff

# The sessions' logs name their thread count, so the hand-off runs at a fixed
# one to repeat to the byte
HANDOFF_THREADS := 2
handoff-a handoff-b handoff-a-64 handoff-b-64: private override THREADS := $(HANDOFF_THREADS)

# $(call handoff_level,LEVEL,BUILD,OUT) writes a level's netlist and resolved
# SDC. Seacliff-ME 64's levels take the 32-unit levels' flow folders.
handoff_level = mkdir -p $(3) && HANDOFF_LEVEL=$(1) HANDOFF_DIR=$(3) BUILD_DIR=$(2) DESIGN=$(1) FLOW=flow/$(patsubst %_64,%,$(1)) \
  $(LAYOUT) scripts/handoff.tcl > $(3)/$(1)_handoff.log 2>&1 || { tail -20 $(3)/$(1)_handoff.log; exit 1; }

# $(call handoff_top_view,TOP,OUT_BUILD,ENGINE_VIEWS,VIEW) writes the top's
# abstract (VIEW lef) or the timing model of one corner into OUT_BUILD/views,
# each in a session of its own. Both revisions read revision A's final top.
handoff_top_view = mkdir -p $(2)/views $(2)/logs && DESIGN=$(1) BUILD_DIR=build/$(1) TOP_VIEWS=$(2)/views ENGINE_VIEWS=$(3) \
  TOP_VIEW=$(4) $(LAYOUT) flow/seacliff_me/views.tcl > $(2)/logs/views_$(4).log 2>&1 \
  || { tail -20 $(2)/logs/views_$(4).log; exit 1; }; grep -E '^(view |split_supply_pins:)' $(2)/logs/views_$(4).log

# $(call handoff_top_models,TOP,OUT_BUILD,ENGINE_VIEWS,OUT) writes and gathers
# the top's model of every corner
handoff_top_models = for corner in $(HANDOFF_CORNERS); do $(call handoff_top_view,$(1),$(2),$(3),$$corner) || exit 1; \
  cp $(2)/views/$(1)_$$corner.lib $(4)/ || exit 1; done

# One extraction serves every corner (the kit has one set of RC rules), so
# each corner's SPEF is that extraction under the corner's name.
handoff_spef = for corner in $(HANDOFF_CORNERS); do cp $(1) $(2)_$$corner.spef; done

# $(call handoff_inputs,FILES,MESSAGE) stops with the message and the missing files
handoff_inputs = missing=; for file in $(1); do test -s $$file || missing="$$missing $$file"; done; \
  test -z "$$missing" || { echo "handoff: $(2)"; echo "handoff: missing$$missing"; exit 1; }

# $(call handoff_check,OUT,ENGINE,TOP) holds every view of a folder to its
# cell names. It reads the GDS files with KLayout's Python module.
HANDOFF_PYTHON ?= python3
handoff_check = $(HANDOFF_PYTHON) scripts/check_handoff.py $(1) --engine $(2) --top $(3) --corners $(HANDOFF_CORNERS) \
  > $(1)_check.log 2>&1; status=$$?; cat $(1)_check.log; exit $$status

# Revision A: $(call handoff_a,ENGINE,TOP,OUT)
handoff_a_inputs = $(foreach level,$(1) $(2),$(addprefix build/$(level)/,final.odb final.gds final.spef)) \
  $(addprefix build/$(1)/views/,$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib))

define handoff_a
	@$(call handoff_inputs,$(call handoff_a_inputs,$(1),$(2)),build both levels first)
	@mkdir -p $(3)
	@$(call handoff_level,$(1),build/$(1),$(3))
	@$(call handoff_level,$(2),build/$(2),$(3))
	cp build/$(1)/final.gds $(3)/$(1).gds
	cp build/$(2)/final.gds $(3)/$(2).gds
	cp build/$(1)/views/$(1).lef $(3)/$(1).lef
	@for corner in $(HANDOFF_CORNERS); do cp build/$(1)/views/$(1)_$$corner.lib $(3)/; done
	@$(call handoff_spef,build/$(1)/final.spef,$(3)/$(1))
	@$(call handoff_spef,build/$(2)/final.spef,$(3)/$(2))
	@$(call handoff_top_view,$(2),build/$(2),build/$(1)/views,lef)
	cp build/$(2)/views/$(2).lef $(3)/$(2).lef
	@$(call handoff_top_models,$(2),build/$(2),build/$(1)/views,$(3))
	@$(call handoff_check,$(3),$(1),$(2))
endef

# Revision B: the ECO's engine and the frozen top merged with it. The top's
# netlist, constraints, parasitics and abstract are revision A's, and its
# timing models are written again with the patched engine's.
# $(call handoff_b,ENGINE,TOP,OUT,REVISION_A_OUT,MESSAGE)
handoff_b_inputs = $(addprefix build/revb/$(1)/,final.odb final.gds final.spef views/$(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),views/$(1)_$(corner).lib)) build/revb/$(2)/final.gds

define handoff_b
	@$(call handoff_inputs,$(call handoff_b_inputs,$(1),$(2)),$(5))
	@mkdir -p $(3)
	@$(call handoff_level,$(1),build/revb/$(1),$(3))
	cp build/revb/$(1)/final.gds $(3)/$(1).gds
	cp build/revb/$(2)/final.gds $(3)/$(2).gds
	cp build/revb/$(1)/views/$(1).lef $(3)/$(1).lef
	@for corner in $(HANDOFF_CORNERS); do cp build/revb/$(1)/views/$(1)_$$corner.lib $(3)/; done
	@$(call handoff_spef,build/revb/$(1)/final.spef,$(3)/$(1))
	cp $(4)/$(2).v $(4)/$(2)_func.sdc $(4)/$(2)_shift.sdc $(4)/$(2).lef $(3)/
	@$(call handoff_spef,build/$(2)/final.spef,$(3)/$(2))
	@$(call handoff_top_models,$(2),build/revb/$(2),build/revb/$(1)/views,$(3))
	@$(call handoff_check,$(3),$(1),$(2))
endef

handoff-a:
	$(call handoff_a,me_engine,seacliff_me,$(HANDOFF)/rev_a)

handoff-b: handoff-a
	$(call handoff_b,me_engine,seacliff_me,$(HANDOFF)/rev_b,$(HANDOFF)/rev_a,run make DESIGN=me_engine revb-eco revb-views revb-top-gds first)

# Seacliff-ME 64
handoff-a-64:
	$(call handoff_a,me_engine_64,seacliff_me_64,$(HANDOFF)/rev_a_64)

handoff-b-64: handoff-a-64
	$(call handoff_b,me_engine_64,seacliff_me_64,$(HANDOFF)/rev_b_64,$(HANDOFF)/rev_a_64,revision B of Seacliff-ME 64 is not built yet)

handoff: handoff-a handoff-b handoff-a-64 handoff-b-64

# The check must refuse a derivative hand-off with 32-unit views of both
# levels, a mislabelled corner, a missing and an empty file mixed in, for
# those reasons and no others
HANDOFF_CASE := $(HANDOFF)/cases/mixed_widths
HANDOFF_CASE_FAULTS := me_engine_64.lef:MACRO.me_engine,.not seacliff_me_64.gds:top.cells.seacliff_me,.not \
  seacliff_me_64.v:modules.seacliff_me,.not me_engine_64_FF.lib:library.me_engine_64_SS,.not.*nom_voltage.0.63 \
  seacliff_me_64_TT.lib:library.seacliff_me_TT,.not.*cell.seacliff_me,.not \
  me_engine_64_TT.spef:missing seacliff_me_64_shift.sdc:empty
HANDOFF_VIEW_COUNT := 22

test-check-handoff: handoff-a handoff-a-64
	@sh tests/cases/handoff_mixed_widths.sh $(HANDOFF_CASE) $(HANDOFF)/rev_a_64 $(HANDOFF)/rev_a
	@if $(HANDOFF_PYTHON) scripts/check_handoff.py $(HANDOFF_CASE) --engine me_engine_64 --top seacliff_me_64 \
	    --corners $(HANDOFF_CORNERS) > $(HANDOFF_CASE)_check.log 2>&1; then \
	  echo "check_handoff passed the mixed hand-off"; exit 1; \
	fi
	@grep -E '^(FAIL|handoff)' $(HANDOFF_CASE)_check.log
	@grep -q '^handoff FAIL: .*, $(words $(HANDOFF_CASE_FAULTS)) of $(HANDOFF_VIEW_COUNT) views wrong' $(HANDOFF_CASE)_check.log \
	  || { echo "check_handoff gave another verdict"; exit 1; }
	@for fault in $(HANDOFF_CASE_FAULTS); do \
	  grep -q "^FAIL  $${fault%%:*}: $${fault#*:}" $(HANDOFF_CASE)_check.log || { echo "check_handoff missed $${fault%%:*}"; exit 1; }; \
	done
	@echo "check_handoff refused the mixed hand-off"
