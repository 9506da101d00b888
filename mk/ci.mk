# Continuous integration: the function and its coverage at both levels, the
# engine's flow through routing with its checks and equivalence, and the
# constraints of both levels. The two sign-off runs and the layout run side by side.

CI_OUT := build/ci
CI_JOBS := ci-units ci-function-engine ci-function-top ci-layout

.PHONY: ci $(CI_JOBS)

ci:
	@mkdir -p $(CI_OUT)
	@$(MAKE) --no-print-directory -k -j 3 $(CI_JOBS); status=$$?; \
	  passed=0; failed=0; \
	  for job in $(CI_JOBS); do \
	    if [ -f $(CI_OUT)/$$job.ok ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$job failed"; fi; \
	  done; \
	  echo "ci: $$passed passed, $$failed failed"; \
	  exit $$status

ci-units:
	@rm -f $(CI_OUT)/$@.ok
	bash tb/unit/run.sh $(CI_OUT)/unit > $(CI_OUT)/$@.log 2>&1 || { tail -30 $(CI_OUT)/$@.log; exit 1; }
	@touch $(CI_OUT)/$@.ok

ci-function-engine:
	@rm -f $(CI_OUT)/$@.ok
	signoff run signoff/me_engine.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_OUT)/me_engine
	@touch $(CI_OUT)/$@.ok

ci-function-top:
	@rm -f $(CI_OUT)/$@.ok
	signoff run signoff/seacliff_me.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_OUT)/seacliff_me
	@touch $(CI_OUT)/$@.ok

# The engine is placed, checked and proved; the top is then synthesized from
# the engine's views and placed, and both levels' constraints are judged.
ci-layout:
	@rm -f $(CI_OUT)/$@.ok
	$(MAKE) --no-print-directory DESIGN=me_engine place check-floorplan test-check-floorplan equiv route
	signoff run signoff/me_engine.toml --early build/me_engine/placed.def -j 4 --out $(CI_OUT)/me_engine.early
	$(MAKE) --no-print-directory DESIGN=seacliff_me views place check-top-floorplan test-check-top-floorplan
	signoff run signoff/seacliff_me.toml --early build/seacliff_me/placed.def -j 4 --out $(CI_OUT)/seacliff_me.early
	@touch $(CI_OUT)/$@.ok
