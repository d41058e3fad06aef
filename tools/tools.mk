# Tool commands for synthesis and layout

THREADS ?= 8

SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null)

# synthesis: tools/synth.tcl reads its settings from the environment
SYNTH = gatesyn tools/synth.tcl

# layout: a script per stage, run in batch
LAYOUT = laypnr -exit -no_init
LAYOUT_HOOKS = tools/hooks

# equivalence of a routed netlist with the RTL
EQUIVALENCE = tools/equivalence.sh
