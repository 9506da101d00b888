# Continuous integration

CI_OUT := build/ci
CI_LAYOUT := $(CI_OUT)/layout
CI_JOBS := ci-units ci-function-engine ci-function-top ci-engine-layout ci-engine-checks ci-engine-early \
  ci-top-layout ci-top-early ci-function-64 ci-engine-64-layout ci-engine-64-early ci-top-64-layout ci-top-64-early ci-revb

.PHONY: ci ci-engine-lanes ci-layout ci-64-lane $(CI_JOBS)

# Fifteen threads in all. A sign-off run keeps its share to the end, so the
# top's function run, whose mutants take longest, gets six from the start.
# Four more first run the unit benches and place the engine, then hold the
# engine's function run and the layout lane, two each. Three take
# Seacliff-ME 64's function runs, its engine's placement and early runs, and
# the last two revision B's function runs, one width each.
ci:
	@mkdir -p $(CI_OUT)
	@rm -f $(CI_OUT)/*.ok
	@$(MAKE) --no-print-directory -k -j 4 ci-function-top ci-engine-lanes ci-64-lane ci-revb; status=$$?; \
	  passed=0; failed=0; \
	  for job in $(CI_JOBS); do \
	    if [ -f $(CI_OUT)/$$job.ok ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$job failed"; fi; \
	  done; \
	  echo "ci: $$passed passed, $$failed failed"; \
	  [ $$status -eq 0 ] && [ $$failed -eq 0 ]

ci-engine-lanes:
	-@$(MAKE) --no-print-directory ci-units
	-@$(MAKE) --no-print-directory ci-engine-layout
	@$(MAKE) --no-print-directory -k -j 2 ci-function-engine ci-layout

# Function
ci-function-top:
	@rm -f $(CI_OUT)/$@.ok
	signoff run signoff/seacliff_me.toml --only lock,design,bench,coverage,mutants -j 6 --out $(CI_OUT)/function/seacliff_me
	@touch $(CI_OUT)/$@.ok

ci-function-engine:
	@rm -f $(CI_OUT)/$@.ok
	signoff run signoff/me_engine.toml --only lock,design,bench,coverage,mutants -j 2 --out $(CI_OUT)/function/me_engine
	@touch $(CI_OUT)/$@.ok

ci-units:
	@rm -f $(CI_OUT)/$@.ok
	bash tb/unit/run.sh $(CI_OUT)/unit > $(CI_OUT)/$@.log 2>&1 || { tail -30 $(CI_OUT)/$@.log; exit 1; }
	@touch $(CI_OUT)/$@.ok

# The thread count is part of every layout stage's sums, so the engine is
# placed on the flow's own count, as make signoff does.
ci-engine-layout:
	@rm -f $(CI_OUT)/$@.ok
	$(MAKE) --no-print-directory DESIGN=me_engine place
	@touch $(CI_OUT)/$@.ok

# Layout lane, two jobs of one thread. The engine's early run is the
# longest, so it starts first.
ci-layout:
	@test -f $(CI_OUT)/ci-engine-layout.ok || { echo "ci: no placed engine"; exit 1; }
	@$(MAKE) --no-print-directory -k -j 2 ci-engine-early ci-engine-checks ci-top-early

ci-engine-early:
	@rm -f $(CI_OUT)/$@.ok
	signoff run signoff/me_engine.toml --early build/me_engine/placed.def -j 1 --out $(CI_OUT)/early/me_engine
	@touch $(CI_OUT)/$@.ok

# The checks run on one thread and take the placement as it stands (-o),
# since another count would redo it. The proof's netlist is therefore
# written afresh into a folder of its own. test-scan-shift writes its log
# into the cases folder without making it.
ci-engine-checks:
	@rm -f $(CI_OUT)/$@.ok
	@rm -rf $(CI_OUT)/equiv
	@mkdir -p $(CI_OUT)/checks/cases
	$(MAKE) --no-print-directory DESIGN=me_engine THREADS=1 -o build/me_engine/placed.odb \
	  CHECK_DIR=$(CI_OUT)/checks EQUIV_DIR=$(CI_OUT)/equiv \
	  check-floorplan test-check-floorplan check-scan-shift test-scan-shift equiv
	@touch $(CI_OUT)/$@.ok

# The top is synthesized and placed in a build of its own, on views written
# from the placed engine. The view script reads the engine's routed database,
# so the placed one is linked in under that name. These views have no clock
# tree and no wires, so the top's slack here means nothing.
CI_TOP_MAKE = $(MAKE) --no-print-directory DESIGN=seacliff_me THREADS=1 ENGINE_BUILD=$(CI_LAYOUT)/me_engine \
  BUILD=$(CI_LAYOUT)/seacliff_me TOP_BUILD=$(CI_LAYOUT)/seacliff_me

ci-top-layout:
	@rm -f $(CI_OUT)/$@.ok
	@mkdir -p $(CI_LAYOUT)/me_engine
	ln -sfn ../../../me_engine/placed.odb $(CI_LAYOUT)/me_engine/routed.odb
	$(CI_TOP_MAKE) CHECK_DIR=$(CI_OUT)/checks place check-top-floorplan test-check-top-floorplan
	@touch $(CI_OUT)/$@.ok

# The sign-off configuration reads the engine's views from the engine's own
# build, which CI does not route, so this run judges no path into or out of
# the engines.
ci-top-early: ci-top-layout
	@rm -f $(CI_OUT)/$@.ok
	signoff run signoff/seacliff_me.toml --early $(CI_LAYOUT)/seacliff_me/placed.def -j 1 --out $(CI_OUT)/early/seacliff_me
	@touch $(CI_OUT)/$@.ok

# Seacliff-ME 64: lock, design and bench of both levels, the engine placed on
# its own flow, and both levels' early runs. The top is placed on views of the
# placed engine, as for the 32-unit top. The engine's early run ends the
# lane, so it takes two of the lane's three threads.
CI_LAYOUT_64 := $(CI_OUT)/layout_64
CI_TOP_64_MAKE = $(MAKE) --no-print-directory DESIGN=seacliff_me_64 THREADS=1 ENGINE_BUILD=$(CI_LAYOUT_64)/me_engine_64 \
  BUILD=$(CI_LAYOUT_64)/seacliff_me_64

ci-64-lane:
	-@$(MAKE) --no-print-directory ci-function-64
	-@$(MAKE) --no-print-directory ci-engine-64-layout
	@$(MAKE) --no-print-directory -k -j 2 ci-engine-64-early ci-top-64-early

ci-function-64:
	@rm -f $(CI_OUT)/$@.ok
	signoff run signoff/me_engine_64.toml --only lock,design,bench -j 2 --out $(CI_OUT)/function/me_engine_64
	signoff run signoff/seacliff_me_64.toml --only lock,design,bench -j 2 --out $(CI_OUT)/function/seacliff_me_64
	@touch $(CI_OUT)/$@.ok

ci-engine-64-layout:
	@rm -f $(CI_OUT)/$@.ok
	$(MAKE) --no-print-directory DESIGN=me_engine_64 THREADS=3 place
	@touch $(CI_OUT)/$@.ok

ci-engine-64-early:
	@rm -f $(CI_OUT)/$@.ok
	@test -f $(CI_OUT)/ci-engine-64-layout.ok || { echo "ci: no placed engine of Seacliff-ME 64"; exit 1; }
	signoff run signoff/me_engine_64.toml --early build/me_engine_64/placed.def -j 2 --out $(CI_OUT)/early/me_engine_64
	@touch $(CI_OUT)/$@.ok

ci-top-64-layout:
	@rm -f $(CI_OUT)/$@.ok
	@test -f $(CI_OUT)/ci-engine-64-layout.ok || { echo "ci: no placed engine of Seacliff-ME 64"; exit 1; }
	@mkdir -p $(CI_LAYOUT_64)/me_engine_64
	ln -sfn ../../../me_engine_64/placed.odb $(CI_LAYOUT_64)/me_engine_64/routed.odb
	$(CI_TOP_64_MAKE) place
	@touch $(CI_OUT)/$@.ok

ci-top-64-early: ci-top-64-layout
	@rm -f $(CI_OUT)/$@.ok
	signoff run signoff/seacliff_me_64.toml --early $(CI_LAYOUT_64)/seacliff_me_64/placed.def -j 1 --out $(CI_OUT)/early/seacliff_me_64
	@touch $(CI_OUT)/$@.ok

# Revision B: the patched copy of the sources, the unit benches in it (the
# bank arbitration of both revisions), then the lock, design and bench checks
# of revision B's four configurations, one width on each of two threads. CI
# builds no layout, so the engines' runs read no frozen-check exceptions
# (signoff/revb_without_layout.toml).
CI_REVB_RUN = signoff run signoff/$(1).toml $(2) --only lock,design,bench -j 1 --out $(CI_OUT)/function/$(1)
CI_REVB_ENGINE = -D frozen_except=signoff/revb_without_layout.toml

ci-revb:
	@mkdir -p $(CI_OUT)
	@rm -f $(CI_OUT)/$@.ok
	$(MAKE) --no-print-directory revb-sources
	bash $(REVB)/tb/unit/run.sh $(abspath $(CI_OUT))/unit_revb > $(CI_OUT)/$@.log 2>&1 || { tail -30 $(CI_OUT)/$@.log; exit 1; }
	@grep -E 'BENCH' $(CI_OUT)/$@.log
	@$(MAKE) --no-print-directory -k -j 2 ci-revb-32 ci-revb-64
	@touch $(CI_OUT)/$@.ok

.PHONY: ci-revb-32 ci-revb-64
ci-revb-32:
	$(call CI_REVB_RUN,seacliff_me_revb)
	$(call CI_REVB_RUN,me_engine_revb,$(CI_REVB_ENGINE))

ci-revb-64:
	$(call CI_REVB_RUN,seacliff_me_64_revb)
	$(call CI_REVB_RUN,me_engine_64_revb,$(CI_REVB_ENGINE))
