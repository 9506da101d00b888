# Project checks that the sign-off command does not make

include tools/checks.mk

DESIGN ?= me_engine
THREADS ?= 4
PYTHON ?= python3
OPENROAD ?= openroad -no_splash -exit
CHECK_DIR ?= build/checks
CASE_DIR := $(CHECK_DIR)/cases
SUBMAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: check-reset-x check-reset-x-netlist check-reset-x-layout check-utilization check-slvt check-ir-split check-scan-shift \
  check-flat-timing test-own-checks test-reset-x test-reset-x-defines test-utilization test-slvt test-ir-split test-scan-shift \
  test-flat-timing test-flat-timing-slack test-flat-timing-boundary test-flat-timing-unannotated

# Latest layout of a level: final, routed, after the clock tree or placed
latest_def = $(firstword $(wildcard $(foreach stage,final routed cts placed,$(LAYOUT_OF_$(1))/$(stage).def)))

# Levels of DESIGN: me_engine and seacliff_me, or Seacliff-ME 64's
# me_engine_64 and seacliff_me_64. BUILD_ROOT holds each level's build and
# its sign-off run.
BUILD_ROOT ?= build
synth_netlist = $(BUILD_ROOT)/$(1)/synth.v
signoff_report = $(BUILD_ROOT)/signoff/$(1)/report.json

# Build folder of each level's layout. Revision B's checks name the ECO's
# engine here; its top is revision A's layout.
LAYOUT_OF_$(ENGINE) ?= $(BUILD_ROOT)/$(ENGINE)
LAYOUT_OF_$(TOP) ?= $(BUILD_ROOT)/$(TOP)

# $(call verdict,NAME,LOG,STATUS) prints the check's verdict line from its log,
# and fails unless the run ended cleanly on a PASS
verdict = grep -h -E '^$(1) (PASS|FAIL)' $(2) || echo "$(1) FAIL: no verdict (see $(2))"; \
  test $(3) -eq 0 && grep -q '^$(1) PASS' $(2)

# $(call netlist_of,DEF,NETLIST,EDIT) writes a layout as Verilog. The top's
# DEF needs the engine's abstract to be read.
ENGINE_LEF = $(LAYOUT_OF_$(ENGINE))/views/$(ENGINE).lef
netlist_of = CHECK_DEF="$(1)" CHECK_LEFS="$(wildcard $(ENGINE_LEF))" CHECK_NETLIST=$(2) CHECK_EDIT=$(3) \
  $(OPENROAD) scripts/layout_copy.tcl > $(2:.v=.log) 2>&1

# The benches take the top's RTL and its macros, which name the cells
sim_design = --design $(TOP) $(addprefix --define ,$(DEFINES))

# Four-state reset simulation of the cluster, on RTL or on netlists
RESET_X_DIR = $(CHECK_DIR)/reset_x
RESET_X_NETLISTS ?=

check-reset-x:
	@mkdir -p $(RESET_X_DIR)
	@refusal=$$($(PYTHON) scripts/sim_files.py --out $(RESET_X_DIR)/files.f $(if $(RESET_X_NETLISTS),--netlist $(RESET_X_NETLISTS)) \
	  $(sim_design) --bench tests/reset_x/reset_x_tb.sv 2>&1) || { echo "reset_x FAIL: no file list ($$refusal)"; exit 1; }
	@$(call SIMULATE,$(RESET_X_DIR)/files.f,reset_x_tb,$(DEFINES)) $(if $(RESET_X_NETLISTS),$(SIMULATE_NETLIST)) \
	  > $(RESET_X_DIR)/sim.log 2>&1; status=$$?; $(call verdict,reset_x,$(RESET_X_DIR)/sim.log,$$status)

check-reset-x-netlist:
	@$(SUBMAKE) check-reset-x RESET_X_DIR=$(CHECK_DIR)/reset_x_netlist \
	  RESET_X_NETLISTS="$(call synth_netlist,$(TOP)) $(call synth_netlist,$(ENGINE))"

# The same on both levels' latest layouts, where the scan chains drive scan_out
check-reset-x-layout:
	@mkdir -p $(CHECK_DIR)/reset_x_layout
	@$(call netlist_of,$(call latest_def,$(ENGINE)),$(CHECK_DIR)/reset_x_layout/$(ENGINE).v,) \
	  || { echo "reset_x FAIL: no netlist of $(ENGINE) (see $(CHECK_DIR)/reset_x_layout/$(ENGINE).log)"; exit 1; }
	@$(call netlist_of,$(call latest_def,$(TOP)),$(CHECK_DIR)/reset_x_layout/$(TOP).v,) \
	  || { echo "reset_x FAIL: no netlist of $(TOP) (see $(CHECK_DIR)/reset_x_layout/$(TOP).log)"; exit 1; }
	@$(SUBMAKE) check-reset-x RESET_X_DIR=$(CHECK_DIR)/reset_x_layout \
	  RESET_X_NETLISTS="$(CHECK_DIR)/reset_x_layout/$(TOP).v $(CHECK_DIR)/reset_x_layout/$(ENGINE).v"

# Engine utilization of the latest layout
UTILIZATION_DEF ?= $(call latest_def,$(ENGINE))

check-utilization:
	@mkdir -p $(CHECK_DIR)
	@CHECK_DEF="$(UTILIZATION_DEF)" $(OPENROAD) scripts/check_utilization.tcl > $(CHECK_DIR)/utilization.log 2>&1; \
	  status=$$?; $(call verdict,utilization,$(CHECK_DIR)/utilization.log,$$status)

# SLVT share of each level, from its latest layout or else its synthesized netlist
slvt_source = $(or $(call latest_def,$(1)),$(call synth_netlist,$(1)))

check-slvt:
	@$(PYTHON) scripts/check_slvt.py $(ENGINE)=$(call slvt_source,$(ENGINE)) $(TOP)=$(call slvt_source,$(TOP))

# Static IR drop of both levels against their shares
check-ir-split:
	@$(PYTHON) scripts/check_ir_split.py $(ENGINE)=$(call signoff_report,$(ENGINE)) $(TOP)=$(call signoff_report,$(TOP))

# Scan shift through every chain of $(DESIGN), on the netlist of its latest
# layout. The top runs with the engine's netlist.
SCAN_DIR = $(CHECK_DIR)/scan_shift/$(DESIGN)
scan_netlists = $(SCAN_DIR)/$(DESIGN).v $(if $(filter $(TOP),$(DESIGN)),$(SCAN_DIR)/$(ENGINE).v)

check-scan-shift:
	@mkdir -p $(SCAN_DIR)
	@$(PYTHON) scripts/scan_chains.py --level $(DESIGN) --record $(LAYOUT_OF_$(DESIGN))/scan_chains.txt \
	  --engine-record $(LAYOUT_OF_$(ENGINE))/scan_chains.txt --out $(SCAN_DIR)/scan_chains_pkg.sv
	@$(call netlist_of,$(call latest_def,$(ENGINE)),$(SCAN_DIR)/$(ENGINE).v,$(SCAN_EDIT)) \
	  || { echo "scan_shift FAIL: no netlist of $(ENGINE) (see $(SCAN_DIR)/$(ENGINE).log)"; exit 1; }
	@$(if $(filter $(TOP),$(DESIGN)),$(call netlist_of,$(call latest_def,$(TOP)),$(SCAN_DIR)/$(TOP).v,) \
	  || { echo "scan_shift FAIL: no netlist of $(TOP) (see $(SCAN_DIR)/$(TOP).log)"; exit 1; },true)
	@refusal=$$($(PYTHON) scripts/sim_files.py --out $(SCAN_DIR)/files.f --netlist $(scan_netlists) \
	  $(sim_design) --bench $(SCAN_DIR)/scan_chains_pkg.sv tests/scan_shift/scan_shift_tb.sv 2>&1) \
	  || { echo "scan_shift FAIL: no file list ($$refusal)"; exit 1; }
	@$(call SIMULATE,$(SCAN_DIR)/files.f,scan_shift_tb,$(DEFINES)) $(SIMULATE_NETLIST) > $(SCAN_DIR)/sim.log 2>&1; \
	  status=$$?; $(call verdict,scan_shift,$(SCAN_DIR)/sim.log,$$status)

# Flat timing of the final cluster in both modes, on netlists written from
# the final layouts. Each net across an engine's edge is timed on one network
# joined from the top's and the engine's parasitics at the engine pin.
FLAT_DIR = $(CHECK_DIR)/flat_timing
FLAT_TOP_SPEF ?= $(LAYOUT_OF_$(TOP))/final.spef
FLAT_ENGINE_SPEF ?= $(LAYOUT_OF_$(ENGINE))/final.spef
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_SDC ?= constraints/seacliff_me.sdc

final_netlist = $(call netlist_of,$(LAYOUT_OF_$(1))/final.def,$(FLAT_DIR)/$(1).v,) \
  || { echo "flat_timing FAIL: no final netlist of $(1) (see $(FLAT_DIR)/$(1).log)"; exit 1; }

flat_session = FLAT_SDC=$(FLAT_SDC) FLAT_TOP=$(TOP) FLAT_ENGINE=$(ENGINE) \
  FLAT_TOP_NETLIST=$(FLAT_DIR)/$(TOP).v FLAT_ENGINE_NETLIST=$(FLAT_DIR)/$(ENGINE).v

check-flat-timing:
	@mkdir -p $(FLAT_DIR)
	@$(call final_netlist,$(ENGINE))
	@$(call final_netlist,$(TOP))
	@$(flat_session) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_ENGINE_SPEF=$(FLAT_ENGINE_SPEF) FLAT_BOUNDARY=$(FLAT_DIR)/boundary.txt \
	  $(TIMING) scripts/check_flat_timing.tcl > $(FLAT_DIR)/boundary.log 2>&1 \
	  || { grep -h '^flat_timing FAIL' $(FLAT_DIR)/boundary.log || echo "flat_timing FAIL: no engine pin table (see $(FLAT_DIR)/boundary.log)"; exit 1; }
	@$(PYTHON) scripts/stitch_spef.py --boundary $(FLAT_DIR)/boundary.txt --engine $(ENGINE) \
	  --top-spef $(FLAT_TOP_SPEF) --engine-spef $(FLAT_ENGINE_SPEF) \
	  --out $(FLAT_DIR)/$(TOP)_joined.spef --engine-out $(FLAT_DIR)/$(ENGINE)_inner.spef > $(FLAT_DIR)/stitch.log 2>&1 \
	  || { echo "flat_timing FAIL: parasitics not joined, $$(grep -h -m1 '^stitch_spef: ' $(FLAT_DIR)/stitch.log || echo 'see $(FLAT_DIR)/stitch.log')"; exit 1; }
	@failed=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  SIGNOFF_MODE=$$mode FLAT_CORNER=$$corner $(flat_session) \
	    FLAT_TOP_SPEF=$(FLAT_DIR)/$(TOP)_joined.spef FLAT_ENGINE_SPEF=$(FLAT_DIR)/$(ENGINE)_inner.spef \
	    FLAT_REPORT=$(FLAT_DIR)/$${mode}_$$corner.rpt \
	    $(TIMING) scripts/check_flat_timing.tcl > $(FLAT_DIR)/$${mode}_$$corner.log 2>&1; \
	  status=$$?; $(call verdict,flat_timing,$(FLAT_DIR)/$${mode}_$$corner.log,$$status) || failed=1; \
	done; done; exit $$failed

# Every own check of DESIGN's two levels, each with a log of its own, and
# their verdicts. The floorplan checks take the placed layouts as they stand
# (-o), so that no check starts a layout stage in a build that it only reads.
OWN_CHECKS = floorplan top-floorplan utilization slvt ir-split scan-shift-engine scan-shift-top \
  reset-x reset-x-netlist reset-x-layout flat-timing port-budgets
OWN_DIR = $(CHECK_DIR)/own

own-check-floorplan = DESIGN=$(ENGINE) BUILD=$(LAYOUT_OF_$(ENGINE)) -o $(LAYOUT_OF_$(ENGINE))/placed.odb check-floorplan
own-check-top-floorplan = DESIGN=$(TOP) BUILD=$(LAYOUT_OF_$(TOP)) TOP_BUILD=$(LAYOUT_OF_$(TOP)) \
  -o $(LAYOUT_OF_$(TOP))/placed.odb check-top-floorplan
own-check-utilization = check-utilization
own-check-slvt = check-slvt
own-check-ir-split = check-ir-split
own-check-scan-shift-engine = DESIGN=$(ENGINE) check-scan-shift
own-check-scan-shift-top = DESIGN=$(TOP) check-scan-shift
own-check-reset-x = check-reset-x
own-check-reset-x-netlist = check-reset-x-netlist
own-check-reset-x-layout = check-reset-x-layout
own-check-flat-timing = check-flat-timing
own-check-port-budgets = check-port-budgets

own_verdicts = ^(FAIL  |check_(top_)?floorplan: |[a-z_]+ (PASS|FAIL))

# $(call own_check,NAME) runs one check and prints its verdict lines under
# its name. It passes only on a clean exit with a verdict.
own_check = result=pass; $(SUBMAKE) $(own-check-$(1)) > $(OWN_DIR)/$(1).log 2>&1 || result=fail; \
  lines=$$(grep -h -E '$(own_verdicts)' $(OWN_DIR)/$(1).log); \
  if [ -z "$$lines" ]; then lines="no verdict (see $(OWN_DIR)/$(1).log)"; result=fail; fi; \
  echo "$$lines" | sed 's/^/$(1): /'; \
  [ $$result = pass ] || failed="$$failed $(1)";

.PHONY: own-checks own-checks-64

own-checks:
	@mkdir -p $(OWN_DIR)
	@failed=""; $(foreach check,$(OWN_CHECKS),$(call own_check,$(check))) \
	  if [ -n "$$failed" ]; then echo "own checks of $(TOP) and $(ENGINE) failed:$$failed"; exit 1; fi; \
	  echo "own checks of $(TOP) and $(ENGINE): all $(words $(OWN_CHECKS)) passed"

# Seacliff-ME 64's levels, into a folder of their own
CHECK_DIR_64 ?= build/checks_64

own-checks-64:
	@$(SUBMAKE) DESIGN=seacliff_me_64 CHECK_DIR=$(CHECK_DIR_64) own-checks

# Bad inputs. Each must end in its check's own FAIL verdict, for the reason
# that the case was made for, and not in a crash.
# $(call refused,CASE,NAME,LOG,STATUS,REASON)
refused = if [ $(4) -eq 0 ]; then echo "$(1): the check passed a bad input"; exit 1; fi; \
  grep -h -m1 '^$(2) FAIL' $(3) | grep -E '$(5)' | sed 's/^/$(1) refused: /' | grep . \
  || { echo "$(1): the check failed for another reason or without a verdict (see $(3))"; exit 1; }

OWN_CHECK_CASES = reset-x reset-x-defines utilization slvt ir-split scan-shift flat-timing flat-timing-slack \
  flat-timing-boundary flat-timing-unannotated port-budgets

test-own-checks:
	@failed=0; for case in $(OWN_CHECK_CASES); do \
	  $(SUBMAKE) test-$$case || failed=1; \
	done; exit $$failed

test-reset-x:
	@rm -rf $(CASE_DIR)/reset_x && mkdir -p $(CASE_DIR)/reset_x
	@cp -r rtl $(CASE_DIR)/reset_x/rtl
	@patch -s -p1 -d $(CASE_DIR)/reset_x < tests/cases/reset_x_cmd_ready_no_reset.patch
	@$(PYTHON) scripts/sim_files.py --out $(CASE_DIR)/reset_x/files.f --root $(CASE_DIR)/reset_x \
	  $(sim_design) --bench tests/reset_x/reset_x_tb.sv
	@$(call SIMULATE,$(CASE_DIR)/reset_x/files.f,reset_x_tb,$(DEFINES)) > $(CASE_DIR)/reset_x/sim.log 2>&1; \
	  status=$$?; $(call refused,reset_x_cmd_ready_no_reset,reset_x,$(CASE_DIR)/reset_x/sim.log,$$status,[1-9][0-9]* unknown samples)

# Seacliff-ME 64's RTL without its macros would build the 32-unit cells
test-reset-x-defines:
	@mkdir -p $(CASE_DIR)
	@$(SUBMAKE) check-reset-x DESIGN=seacliff_me_64 DEFINES= RESET_X_DIR=$(CASE_DIR)/reset_x_defines \
	  > $(CASE_DIR)/reset_x_defines.log 2>&1; \
	  status=$$?; $(call refused,reset_x_no_defines,reset_x,$(CASE_DIR)/reset_x_defines.log,$$status,defines SEACLIFF_ME_64=1. the simulation nothing)

test-utilization:
	@mkdir -p $(CASE_DIR)
	@CHECK_DEF="$(call latest_def,$(ENGINE))" CHECK_EDIT=tests/cases/utilization_enlarged_core.tcl \
	  CHECK_COPY=$(CASE_DIR)/enlarged_core.def $(OPENROAD) scripts/layout_copy.tcl > $(CASE_DIR)/enlarged_core_copy.log 2>&1 \
	  || { echo "utilization_enlarged_core: no engine layout to enlarge (see $(CASE_DIR)/enlarged_core_copy.log)"; exit 1; }
	@CHECK_DEF=$(CASE_DIR)/enlarged_core.def $(OPENROAD) scripts/check_utilization.tcl > $(CASE_DIR)/enlarged_core.log 2>&1; \
	  status=$$?; $(call refused,utilization_enlarged_core,utilization,$(CASE_DIR)/enlarged_core.log,$$status,FAIL: ([0-9]|[1-4][0-9]|5[01])\.)

test-slvt:
	@mkdir -p $(CASE_DIR)
	@$(PYTHON) scripts/check_slvt.py case=tests/cases/slvt_renamed.v > $(CASE_DIR)/slvt_renamed.log 2>&1; \
	  status=$$?; $(call refused,slvt_renamed,slvt,$(CASE_DIR)/slvt_renamed.log,$$status,case 60\.0%)

test-ir-split:
	@mkdir -p $(CASE_DIR)
	@$(PYTHON) scripts/check_ir_split.py me_engine=tests/cases/ir_split_high/me_engine.json \
	  seacliff_me=tests/cases/ir_split_high/seacliff_me.json \
	  > $(CASE_DIR)/ir_split_high.log 2>&1; \
	  status=$$?; $(call refused,ir_split_high,ir_split,$(CASE_DIR)/ir_split_high.log,$$status,me_engine 1\.40% over 1%)

test-scan-shift:
	@mkdir -p $(CASE_DIR)
	@$(SUBMAKE) check-scan-shift DESIGN=$(ENGINE) SCAN_DIR=$(CASE_DIR)/scan_cut_link \
	  SCAN_EDIT=tests/cases/scan_cut_link.tcl > $(CASE_DIR)/scan_cut_link.log 2>&1; \
	  status=$$?; $(call refused,scan_cut_link,scan_shift,$(CASE_DIR)/scan_cut_link.log,$$status,1 of 2 chains lost)

test-flat-timing:
	@mkdir -p $(CASE_DIR)
	@$(SUBMAKE) check-flat-timing FLAT_MODES=func FLAT_CORNERS=slow FLAT_DIR=$(CASE_DIR)/flat_missing_inputs \
	  FLAT_ENGINE_SPEF=$(CASE_DIR)/flat_missing_inputs/absent.spef > $(CASE_DIR)/flat_missing_inputs.log 2>&1; \
	  status=$$?; $(call refused,flat_missing_inputs,flat_timing,$(CASE_DIR)/flat_missing_inputs.log,$$status,func slow. missing .*absent.spef)

# The top's parasitics without the net on engine 0's command ready pin must
# stop the joining, and the engine's without the net on bank 0's write enable
# must leave loaded nets without parasitics in every engine
test-flat-timing-boundary:
	@mkdir -p $(CASE_DIR)/flat_boundary_net
	@$(PYTHON) tests/cases/spef_without_net.py $(FLAT_TOP_SPEF) $(CASE_DIR)/flat_boundary_net/$(TOP).spef u_engine0:asg_cmd_ready \
	  > $(CASE_DIR)/flat_boundary_net.log 2>&1 || { echo "flat_boundary_net: no case made (see $(CASE_DIR)/flat_boundary_net.log)"; exit 1; }
	@$(SUBMAKE) check-flat-timing FLAT_MODES=func FLAT_CORNERS=slow FLAT_DIR=$(CASE_DIR)/flat_boundary_net \
	  FLAT_TOP_SPEF=$(CASE_DIR)/flat_boundary_net/$(TOP).spef >> $(CASE_DIR)/flat_boundary_net.log 2>&1; \
	  status=$$?; $(call refused,flat_boundary_net,flat_timing,$(CASE_DIR)/flat_boundary_net.log,$$status,not joined.* on u_engine0/asg_cmd_ready.* no parasitics)

test-flat-timing-unannotated:
	@mkdir -p $(CASE_DIR)/flat_engine_net
	@$(PYTHON) tests/cases/spef_without_net.py $(FLAT_ENGINE_SPEF) $(CASE_DIR)/flat_engine_net/$(ENGINE).spef \
	  'u_array_path.g_bank[0].u_sram.u_macro:we_in' > $(CASE_DIR)/flat_engine_net.log 2>&1 \
	  || { echo "flat_engine_net: no case made (see $(CASE_DIR)/flat_engine_net.log)"; exit 1; }
	@$(SUBMAKE) check-flat-timing FLAT_MODES=func FLAT_CORNERS=slow FLAT_DIR=$(CASE_DIR)/flat_engine_net \
	  FLAT_ENGINE_SPEF=$(CASE_DIR)/flat_engine_net/$(ENGINE).spef >> $(CASE_DIR)/flat_engine_net.log 2>&1; \
	  status=$$?; $(call refused,flat_engine_net,flat_timing,$(CASE_DIR)/flat_engine_net.log,$$status,func slow. 8 loaded nets without parasitics)

test-flat-timing-slack:
	@mkdir -p $(CASE_DIR)
	@$(SUBMAKE) check-flat-timing FLAT_MODES=func FLAT_CORNERS=slow FLAT_DIR=$(CASE_DIR)/flat_tight_uncertainty \
	  FLAT_SDC=tests/cases/flat_timing_tight_uncertainty.sdc > $(CASE_DIR)/flat_tight_uncertainty.log 2>&1; \
	  status=$$?; $(call refused,flat_timing_tight_uncertainty,flat_timing,$(CASE_DIR)/flat_tight_uncertainty.log,$$status,setup slow -[0-9])
