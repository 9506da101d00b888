# Hand-off views of both revisions, gathered under build/handoff

HANDOFF := build/handoff
HANDOFF_CORNERS := SS TT FF

.PHONY: handoff handoff-a handoff-b

# $(call handoff_level,LEVEL,BUILD,OUT) writes a level's netlist and resolved SDC
handoff_level = mkdir -p $(3) && HANDOFF_LEVEL=$(1) HANDOFF_DIR=$(3) BUILD_DIR=$(2) DESIGN=$(1) \
  $(LAYOUT) scripts/handoff.tcl > $(3)/$(1)_handoff.log 2>&1 || { tail -20 $(3)/$(1)_handoff.log; exit 1; }

# One extraction serves every corner (the kit has one set of RC rules), so
# each corner's SPEF is that extraction under the corner's name.
handoff_spef = for corner in $(HANDOFF_CORNERS); do cp $(1) $(2)_$$corner.spef; done

handoff-a:
	@test -f build/me_engine/final.gds -a -f build/seacliff_me/final.gds || { echo "handoff: build both levels first"; exit 1; }
	@mkdir -p $(HANDOFF)/rev_a
	@$(call handoff_level,me_engine,build/me_engine,$(HANDOFF)/rev_a)
	@$(call handoff_level,seacliff_me,build/seacliff_me,$(HANDOFF)/rev_a)
	cp build/me_engine/final.gds $(HANDOFF)/rev_a/me_engine.gds
	cp build/seacliff_me/final.gds $(HANDOFF)/rev_a/seacliff_me.gds
	cp build/me_engine/views/me_engine.lef $(HANDOFF)/rev_a/me_engine.lef
	@for corner in $(HANDOFF_CORNERS); do cp build/me_engine/views/me_engine_$$corner.lib $(HANDOFF)/rev_a/; done
	@$(call handoff_spef,build/me_engine/final.spef,$(HANDOFF)/rev_a/me_engine)
	@$(call handoff_spef,build/seacliff_me/final.spef,$(HANDOFF)/rev_a/seacliff_me)
	@ls $(HANDOFF)/rev_a

# Revision B: the ECO's engine and the frozen top merged with it
handoff-b:
	@test -f build/revb/me_engine/final.gds -a -f build/revb/seacliff_me/final.gds -a -f build/revb/me_engine/views/me_engine.lef \
	  || { echo "handoff: run make DESIGN=me_engine revb-eco revb-views revb-top-gds first"; exit 1; }
	@mkdir -p $(HANDOFF)/rev_b
	@$(call handoff_level,me_engine,build/revb/me_engine,$(HANDOFF)/rev_b)
	cp build/revb/me_engine/final.gds $(HANDOFF)/rev_b/me_engine.gds
	cp build/revb/seacliff_me/final.gds $(HANDOFF)/rev_b/seacliff_me.gds
	cp build/revb/me_engine/views/me_engine.lef $(HANDOFF)/rev_b/me_engine.lef
	@for corner in $(HANDOFF_CORNERS); do cp build/revb/me_engine/views/me_engine_$$corner.lib $(HANDOFF)/rev_b/; done
	@$(call handoff_spef,build/revb/me_engine/final.spef,$(HANDOFF)/rev_b/me_engine)
	cp $(HANDOFF)/rev_a/seacliff_me.v $(HANDOFF)/rev_a/seacliff_me_func.sdc $(HANDOFF)/rev_a/seacliff_me_shift.sdc $(HANDOFF)/rev_b/
	@$(call handoff_spef,build/seacliff_me/final.spef,$(HANDOFF)/rev_b/seacliff_me)
	@ls $(HANDOFF)/rev_b

handoff: handoff-a handoff-b
