# Tool commands of the flow. The Makefile and the scripts outside tools/
# name none of them.

# Synthesis: a Tcl script with its source files as words
SYNTH ?= gatesyn

# Place and route: runs an OpenROAD Tcl script and exits. The stages that
# need the tool's own options (clock trees, the setup repair of the grade
# and of the derivative) take them from the hook file.
PNR ?= laypnr -no_init -exit
export PNR_HOOKS ?= tools/pnr_hooks.tcl

# Simulation and equivalence
SIM ?= poppy
EQUIV ?= eqcheck

# Open tools: static timing of netlists, and pictures of layouts
STA ?= sta -no_init -no_splash -exit
VIEWER ?= openroad -no_init -no_splash -exit

# Equivalence of a netlist with the RTL
EQUIV_CHECK ?= tclsh tools/equiv.tcl

# Gate-level simulation of the own checks: {filelist} and {top} are filled in
export SIM_GATES ?= poppy sim -nospecify --seed 1 -f {filelist} --top {top}
