# Team tool commands

SYNTHESIS_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr
EQUIVALENCE_TOOL ?= eqcheck

# Run the synthesis script
SYNTHESIS = $(SYNTHESIS_TOOL) tools/synth.tcl

# Run one layout stage script
LAYOUT = $(LAYOUT_TOOL) -no_init -no_splash -exit

# Write the word-level reference for the equivalence check
REFERENCE = $(SYNTHESIS_TOOL) ref --top mdet --remove-port scan_out

# Prove a netlist equal to the reference from a job file
EQUIVALENCE = tools/equivalence.sh
