# Tool commands of the project's own checks, included by checks.mk

# $(call SIMULATE,FILE_LIST,TOP,DEFINES) compiles and runs a bench in four
# states, with each NAME=VALUE of DEFINES set as a macro
SIMULATE = poppy sim --seed 1 --threads $(THREADS) $(addprefix -D,$(3)) -f $(1) --top $(2)

# Netlists run on the kit's cell models without their timing
SIMULATE_NETLIST = -nospecify

# Flat timing of the whole cluster takes seconds here against a quarter of an
# hour in sta, which runs the same script
TIMING = laypnr -no_splash -threads $(THREADS) -exit
