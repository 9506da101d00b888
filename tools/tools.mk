# Tool commands of the flow, included by the Makefile

SYNTHESIS = gatesyn tools/synth.tcl
LAYOUT = laypnr -no_splash -threads $(THREADS) -exit

SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null | tail -1)
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null | tail -1)
