# =============================================================================
# tools.mk  Tool commands and their options
# =============================================================================

# =============================================================================
# Run settings
# =============================================================================

THREADS ?= 4

# The layout repeats exactly only at a fixed thread count, so the router
# always runs on eight.
PNR_THREADS := 8

# =============================================================================
# Commands
# =============================================================================

# Synthesis: a Tcl script with its words after it
SYNTH         = gatesyn
SYNTH_FLAGS   = --run-record
SYNTH_VERSION = $(shell $(SYNTH) --version)

# Place and route: a Tcl script with OpenROAD's commands, then exit
PNR = laypnr -no_init -no_splash -exit -threads $(PNR_THREADS)

# Simulator
SIM = poppy

# Equivalence
EQUIV = eqcheck

# =============================================================================
# Scripts
# =============================================================================

SYNTH_SCRIPT   = tools/synth.tcl
TIMING_SCRIPT  = tools/timing.tcl
DEF_SCRIPT     = tools/write_def.tcl
EQUIV_SCRIPT   = tools/equiv/run.sh
EQUIV_TEMPLATE = tools/equiv/job.yaml.in

export THREADS SYNTH PNR SIM EQUIV
