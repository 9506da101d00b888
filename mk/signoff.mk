# Every level from a clean checkout to GDS, the sign-off command on each, and
# the project's own checks. A failing step does not stop the later ones, so
# that one run lists all the work left.

.PHONY: signoff

SIGNOFF_STEPS := engine-layout engine-signoff top-layout top-signoff own-reset-x own-reset-x-netlist \
  own-reset-x-layout own-utilization own-slvt own-ir-split own-scan-shift-engine own-scan-shift-top own-flat-timing

signoff-step-engine-layout = $(MAKE) --no-print-directory DESIGN=me_engine synth floorplan place cts route finish gds views
signoff-step-engine-signoff = signoff run signoff/me_engine.toml -j $(THREADS)
signoff-step-top-layout = $(MAKE) --no-print-directory DESIGN=seacliff_me synth floorplan place cts route finish gds
signoff-step-top-signoff = signoff run signoff/seacliff_me.toml -j $(THREADS)
signoff-step-own-reset-x = $(MAKE) --no-print-directory check-reset-x
signoff-step-own-reset-x-netlist = $(MAKE) --no-print-directory check-reset-x-netlist
signoff-step-own-reset-x-layout = $(MAKE) --no-print-directory check-reset-x-layout
signoff-step-own-utilization = $(MAKE) --no-print-directory check-utilization
signoff-step-own-slvt = $(MAKE) --no-print-directory check-slvt
signoff-step-own-ir-split = $(MAKE) --no-print-directory check-ir-split
signoff-step-own-scan-shift-engine = $(MAKE) --no-print-directory DESIGN=me_engine check-scan-shift
signoff-step-own-scan-shift-top = $(MAKE) --no-print-directory DESIGN=seacliff_me check-scan-shift
signoff-step-own-flat-timing = $(MAKE) --no-print-directory check-flat-timing

# The sign-off command exits 0 on OPEN, so its verdict line decides
signoff:
	@mkdir -p build/signoff_steps
	@failed=""; for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  case $$step in \
	    *-signoff) $(MAKE) --no-print-directory signoff-step STEP=$$step 2>&1 | tee build/signoff_steps/$$step.log; \
	      grep -q '^SIGNOFF PASS' build/signoff_steps/$$step.log || failed="$$failed $$step" ;; \
	    *) $(MAKE) --no-print-directory signoff-step STEP=$$step > build/signoff_steps/$$step.log 2>&1 \
	      || failed="$$failed $$step"; tail -3 build/signoff_steps/$$step.log ;; \
	  esac; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: not passed:$$failed"; exit 1; fi; echo "signoff: every step passed"

.PHONY: signoff-step
signoff-step:
	$(signoff-step-$(STEP))
