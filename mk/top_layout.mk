# Top level routing threads, finish and GDS, with the routed engine merged in

.PHONY: signoff-top

ifeq ($(LEVEL),seacliff_me)

# The clock tree, routing and finish rules of the Makefile and of the finish
# include serve the top as they stand. The GDS takes the engine's abstract
# for its LEF and the engine's own GDS for its layout, both from the engine
# build beside the top's, as the layout scripts do.
TOP_ENGINE_BUILD := $(dir $(BUILD))$(ENGINE)
GDS_LEFS := $(filter-out $(PLATFORM_DIR)/lef/fakeram%,$(GDS_LEFS)) $(TOP_ENGINE_BUILD)/views/$(ENGINE).lef
GDS_CELLS := $(GDS_CELLS) $(TOP_ENGINE_BUILD)/final.gds

$(BUILD)/klayout.lyt: $(TOP_ENGINE_BUILD)/views/$(ENGINE).lef
$(BUILD)/final.gds: $(TOP_ENGINE_BUILD)/final.gds

# Detailed routing runs on more threads than the other stages
ROUTE_THREADS ?= 8
export ROUTE_THREADS

# A top build never reruns the engine's flow
$(TOP_ENGINE_BUILD)/final.gds:
	@echo "no engine GDS: run make DESIGN=$(ENGINE) gds first"; exit 1

endif

# Every check of the sign-off command on the top, one run at a time
signoff-top:
	$(MAKE) DESIGN=seacliff_me gds
	signoff run signoff/seacliff_me.toml -j $(THREADS)
