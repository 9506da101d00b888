# Top level, with the engine as a hardened macro

ifeq ($(LEVEL),seacliff_me)

# The engine's RTL stays out, so that synthesis binds u_engine0 to 7 to the
# engine's timing model and keeps them as black boxes.
RTL = rtl/me_pkg.sv $(filter-out $(call design_files,$(ENGINE)),$(call design_files,$(TOP)))
RESET = core_rst_n ring_rst_n
MACROS := $(ENGINE)
# Synthesis and layout time the engines with the budget model, whose arcs
# give each engine port group its budget (mk/views.mk); sign-off uses the
# engine's real models.
MACRO_LIBS = $(ENGINE_VIEWS)/$(ENGINE)_SS_budget.lib

# Every layout stage follows the engine's abstract and model
LAYOUT_INPUTS = $(ENGINE_VIEWS)/$(ENGINE).lef $(ENGINE_VIEWS)/$(ENGINE)_SS_budget.lib

endif
