# Every level from a clean checkout to GDS, the sign-off command on each, and
# the project's own checks. A failing step does not stop the others, so that
# one run lists all the work left. Steps that need nothing of each other run
# side by side: the engine's sign-off beside the top's layout, and the own
# checks beside the top's sign-off.

.PHONY: signoff signoff-step

STEP_DIR := build/signoff_steps
SIGNOFF_ENGINE_JOBS ?= 8
SIGNOFF_TOP_JOBS ?= 8

# Layouts repeat exactly only at one thread count, the one of the recorded runs
SIGNOFF_LAYOUT_THREADS ?= 6

# SIGNOFF_RECORD=--record writes the runs' figures to runs/signoff.csv, after a
# change that moves them; the next whole run then compares against them
SIGNOFF_RECORD ?=

# SIGNOFF_RELEASE=--release holds the whole runs to the release bars. A
# configuration with a row in signoff/pending runs without it, since the
# release bars allow nothing open, and its verdict is then OPEN at best.
SIGNOFF_RELEASE ?=
release_flag = $(if $(SIGNOFF_RELEASE),$(if $(shell grep -qE '^$(1):' signoff/pending 2>/dev/null && echo open),,$(SIGNOFF_RELEASE)))

SIGNOFF_STEPS := engine-layout engine-signoff top-layout top-signoff own-reset-x own-reset-x-netlist \
  own-reset-x-layout own-utilization own-slvt own-ir-split own-scan-shift-engine own-scan-shift-top \
  own-flat-timing own-port-budgets revb-layout revb-checks revb-engine-signoff revb-top-signoff

signoff-step-engine-layout = $(MAKE) --no-print-directory DESIGN=me_engine THREADS=$(SIGNOFF_LAYOUT_THREADS) synth floorplan place cts route finish gds views
signoff-step-engine-signoff = signoff run signoff/me_engine.toml -j $(SIGNOFF_ENGINE_JOBS) $(SIGNOFF_RECORD) $(call release_flag,me_engine)
signoff-step-top-layout = $(MAKE) --no-print-directory DESIGN=seacliff_me THREADS=$(SIGNOFF_LAYOUT_THREADS) synth floorplan place cts route finish gds
signoff-step-top-signoff = signoff run signoff/seacliff_me.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_RECORD) $(call release_flag,seacliff_me)
signoff-step-own-reset-x = $(MAKE) --no-print-directory check-reset-x
signoff-step-own-reset-x-netlist = $(MAKE) --no-print-directory check-reset-x-netlist
signoff-step-own-reset-x-layout = $(MAKE) --no-print-directory check-reset-x-layout
signoff-step-own-utilization = $(MAKE) --no-print-directory check-utilization
signoff-step-own-slvt = $(MAKE) --no-print-directory check-slvt
signoff-step-own-ir-split = $(MAKE) --no-print-directory check-ir-split
signoff-step-own-scan-shift-engine = $(MAKE) --no-print-directory DESIGN=me_engine check-scan-shift
signoff-step-own-scan-shift-top = $(MAKE) --no-print-directory DESIGN=seacliff_me check-scan-shift
signoff-step-own-flat-timing = $(MAKE) --no-print-directory check-flat-timing
signoff-step-own-port-budgets = $(MAKE) --no-print-directory check-port-budgets

# Revision B: the ECO on revision A's final engine, its views and the frozen
# top merged with it, then both levels' sign-off runs. Both widths patch one
# copy of the sources, and make signoff and make signoff-64 may run side by
# side, so the steps that may rebuild that copy hold a lock.
REVB_LOCK := build/revb.lock
signoff-step-revb-layout = flock $(REVB_LOCK) $(MAKE) --no-print-directory DESIGN=me_engine THREADS=$(SIGNOFF_LAYOUT_THREADS) \
  revb-sources revb-synth revb-eco revb-views revb-top-gds
signoff-step-revb-checks = flock $(REVB_LOCK) $(MAKE) --no-print-directory THREADS=$(SIGNOFF_LAYOUT_THREADS) revb-checks
signoff-step-revb-engine-signoff = signoff run signoff/me_engine_revb.toml -j $(SIGNOFF_ENGINE_JOBS) $(SIGNOFF_RECORD) $(call release_flag,me_engine_revb)
signoff-step-revb-top-signoff = signoff run signoff/seacliff_me_revb.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_RECORD) $(call release_flag,seacliff_me_revb)

# What each step waits for. The top's run reads the engine's whole run for
# its power and its levels check, and the IR split reads both runs.
$(STEP_DIR)/engine-signoff.status $(STEP_DIR)/top-layout.status: $(STEP_DIR)/engine-layout.status
$(STEP_DIR)/top-signoff.status: $(STEP_DIR)/top-layout.status $(STEP_DIR)/engine-signoff.status
$(STEP_DIR)/own-reset-x-netlist.status $(STEP_DIR)/own-reset-x-layout.status $(STEP_DIR)/own-utilization.status \
  $(STEP_DIR)/own-slvt.status $(STEP_DIR)/own-scan-shift-engine.status $(STEP_DIR)/own-scan-shift-top.status \
  $(STEP_DIR)/own-flat-timing.status $(STEP_DIR)/own-port-budgets.status: $(STEP_DIR)/top-layout.status
$(STEP_DIR)/own-ir-split.status: $(STEP_DIR)/engine-signoff.status $(STEP_DIR)/top-signoff.status
$(STEP_DIR)/revb-layout.status: $(STEP_DIR)/engine-layout.status $(STEP_DIR)/top-layout.status
$(STEP_DIR)/revb-checks.status $(STEP_DIR)/revb-engine-signoff.status: $(STEP_DIR)/revb-layout.status
$(STEP_DIR)/revb-top-signoff.status: $(STEP_DIR)/revb-engine-signoff.status

# A step's status file holds pass or fail. The sign-off command exits 0 on
# OPEN, so its verdict line decides.
define step_status
	@mkdir -p $(@D)
	@echo "signoff: $* started $$(date +%H:%M:%S)"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) signoff-step STEP=$* > $(@D)/$*.log 2>&1; \
	status=$$?; \
	result=$$([ $$status -eq 0 ] && echo pass || echo fail); \
	case $* in *-signoff) result=fail; grep -q '^SIGNOFF PASS' $(@D)/$*.log && result=pass; \
	  grep -q '^SIGNOFF OPEN' $(@D)/$*.log && result=open ;; esac; \
	echo "$$result $$(( $$(date +%s) - start )) s" > $@; \
	echo "signoff: $* $$result after $$(( $$(date +%s) - start )) s"; tail -3 $(@D)/$*.log
endef

$(STEP_DIR)/%.status:
	$(step_status)

# $(call step_summary,DIR,STEPS) lists each step's status and fails unless all passed
step_summary = failed=""; open=""; for step in $(2); do \
	  grep -q '^pass' $(1)/$$step.status || failed="$$failed $$step"; \
	  grep -q '^open' $(1)/$$step.status && open="$$open $$step"; \
	  echo "$$step: $$(cat $(1)/$$step.status)"; \
	done; \
	if [ -n "$$open" ]; then echo "signoff: open, with every failure listed in signoff/pending:$$open"; fi; \
	if [ -n "$$failed" ]; then echo "signoff: not passed:$$failed"; exit 1; fi; echo "signoff: every step passed"

signoff:
	@rm -rf $(STEP_DIR)
	@$(MAKE) --no-print-directory -j 6 $(foreach step,$(SIGNOFF_STEPS),$(STEP_DIR)/$(step).status)
	@$(call step_summary,$(STEP_DIR),$(SIGNOFF_STEPS))

# Seacliff-ME 64: both levels from a clean checkout to GDS, their sign-off
# runs, the own checks on them, and revision B as for 32 units. It is a
# target of its own because the whole with make signoff would not end within
# four hours on 15 cores. A top's run takes up to 15 GB, so no more than two
# may overlap on 47 GB: a release runs make signoff and make signoff-64 one
# after the other, or their tops' steps two at a time.
STEP_DIR_64 := build/signoff_steps_64
SIGNOFF_64_STEPS := engine-64-layout engine-64-signoff top-64-layout top-64-signoff own-64-checks \
  revb-64-layout revb-64-checks revb-64-engine-signoff revb-64-top-signoff

signoff-step-engine-64-layout = $(MAKE) --no-print-directory DESIGN=me_engine_64 THREADS=$(SIGNOFF_LAYOUT_THREADS) synth floorplan place cts route finish gds views
signoff-step-engine-64-signoff = signoff run signoff/me_engine_64.toml -j $(SIGNOFF_ENGINE_JOBS) $(SIGNOFF_RECORD) $(call release_flag,me_engine_64)
signoff-step-top-64-layout = $(MAKE) --no-print-directory DESIGN=seacliff_me_64 THREADS=$(SIGNOFF_LAYOUT_THREADS) synth floorplan place cts route finish gds
signoff-step-top-64-signoff = signoff run signoff/seacliff_me_64.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_RECORD) $(call release_flag,seacliff_me_64)
signoff-step-own-64-checks = $(MAKE) --no-print-directory own-checks-64

# Revision B at 64 units, by the same ECO on the derivative's final engine
signoff-step-revb-64-layout = flock $(REVB_LOCK) $(MAKE) --no-print-directory DESIGN=me_engine_64 THREADS=$(SIGNOFF_LAYOUT_THREADS) \
  revb-sources revb-synth revb-eco revb-views revb-top-gds
signoff-step-revb-64-checks = flock $(REVB_LOCK) $(MAKE) --no-print-directory DESIGN=me_engine_64 THREADS=$(SIGNOFF_LAYOUT_THREADS) \
  revb-checks
signoff-step-revb-64-engine-signoff = signoff run signoff/me_engine_64_revb.toml -j $(SIGNOFF_ENGINE_JOBS) $(SIGNOFF_RECORD) \
  $(call release_flag,me_engine_64_revb)
signoff-step-revb-64-top-signoff = signoff run signoff/seacliff_me_64_revb.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_RECORD) \
  $(call release_flag,seacliff_me_64_revb)

$(STEP_DIR_64)/engine-64-signoff.status $(STEP_DIR_64)/top-64-layout.status: $(STEP_DIR_64)/engine-64-layout.status
$(STEP_DIR_64)/top-64-signoff.status: $(STEP_DIR_64)/top-64-layout.status $(STEP_DIR_64)/engine-64-signoff.status
$(STEP_DIR_64)/own-64-checks.status: $(STEP_DIR_64)/top-64-signoff.status
$(STEP_DIR_64)/revb-64-layout.status: $(STEP_DIR_64)/engine-64-layout.status $(STEP_DIR_64)/top-64-layout.status
$(STEP_DIR_64)/revb-64-checks.status $(STEP_DIR_64)/revb-64-engine-signoff.status: $(STEP_DIR_64)/revb-64-layout.status
$(STEP_DIR_64)/revb-64-top-signoff.status: $(STEP_DIR_64)/revb-64-engine-signoff.status

$(STEP_DIR_64)/%.status:
	$(step_status)

.PHONY: signoff-64
signoff-64:
	@rm -rf $(STEP_DIR_64)
	@$(MAKE) --no-print-directory -j 3 $(foreach step,$(SIGNOFF_64_STEPS),$(STEP_DIR_64)/$(step).status)
	@$(call step_summary,$(STEP_DIR_64),$(SIGNOFF_64_STEPS))

signoff-step:
	$(signoff-step-$(STEP))
