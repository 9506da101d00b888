# Revision B: a patched copy of the sources and its synthesis

REVB := build/revb
REVB_COPIED := rtl tb model designs
REVB_PATCHES := $(wildcard eco/rev_b_rtl.patch eco/rev_b_bench.patch)
REVB_ENGINE := $(REVB)/$(ENGINE)
REVB_RTL = $(addprefix $(REVB)/,$(call design_files,$(ENGINE)))

.PHONY: revb-sources revb-synth clean-revb

# Patched copy, one for both widths
$(REVB)/sources.sum: FORCE
	$(call content_sum,$(sort $(shell find $(REVB_COPIED) -type f)) $(REVB_PATCHES) eco/revb_designs.py,$(REVB_PATCHES))

$(REVB)/sources.done: $(REVB)/sources.sum
	rm -rf $(addprefix $(REVB)/,$(REVB_COPIED))
	cp -r $(REVB_COPIED) $(REVB)/
	@for patch in $(REVB_PATCHES); do \
	  echo "patch -p1 < $$patch"; \
	  patch -p1 -d $(REVB) --batch --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 eco/revb_designs.py $(REVB)
	@touch $@

revb-sources: $(REVB)/sources.done

# Synthesis of the revision B engine, with the script and settings of revision A
$(REVB_ENGINE)/synth.sum: $(REVB)/sources.done FORCE
	$(call content_sum,$(REVB_RTL) constraints/me_engine.sdc $(MACRO_LIBS) tools/synth.tcl tools/tools.mk,$(SYNTHESIS_VERSION) $(MACROS)$(if $(DEFINES), $(DEFINES)))

$(REVB_ENGINE)/synth.v: $(REVB_ENGINE)/synth.sum
	@mkdir -p $(REVB_ENGINE)/logs
	DESIGN=$(ENGINE) RTL="$(REVB_RTL)" SDC=constraints/me_engine.sdc MACRO_LIBS="$(MACRO_LIBS)" \
	  RESET="$(RESET)" STAGE_DIR=$(REVB_ENGINE) LIB_DIR=$(PLATFORM_DIR)/lib/NLDM \
	  SIGNOFF_SDC_HELPER=/opt/signoff/sdc.tcl \
	  $(SYNTHESIS) > $(REVB_ENGINE)/logs/synth.log 2>&1 || { tail -20 $(REVB_ENGINE)/logs/synth.log; exit 1; }
	@cat $(REVB_ENGINE)/reports/synth_results.rpt

revb-synth: $(REVB_ENGINE)/synth.v

clean-revb:
	rm -rf $(REVB)
