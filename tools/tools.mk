# ====================================================================
# tools.mk   Tool commands and options of the flow
# ====================================================================

THREADS ?= 4
export THREADS

# --------------------------------------------------------------------
# Commands
# --------------------------------------------------------------------

SYNTH    = gatesyn
PNR      = laypnr -exit -no_splash -threads $(THREADS)
SIM      = poppy
EQUIV    = eqcheck
OPENROAD = openroad -exit -no_splash -threads $(THREADS)
KLAYOUT  = klayout
SIGNOFF  = signoff

# Checks across the hierarchy (scripts/hier.mk), on their own thread
# count HIER_THREADS: laypnr times them flat and reports the clock, and
# OpenROAD estimates the top's parasitics where the top is not routed
HIER_PNR      = laypnr -exit -no_splash -no_init -threads $(HIER_THREADS)
HIER_OPENROAD = openroad -no_splash -no_init -threads $(HIER_THREADS) -exit

# Procedures that the checks across the hierarchy call where the timer
# needs laypnr's own options
export HIER_HOOKS = tools/timer_hooks.tcl

# --------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------

# $(call synthesize,TOP,RTL,BLACKBOXES,SDC,OUT_DIR)
synthesize = SYNTH_TOP=$(1) SYNTH_RTL="$(2)" SYNTH_BLACKBOX="$(3)" SYNTH_SDC=$(4) SYNTH_OUT=$(5) \
             $(SYNTH) tools/synth.tcl > $(5)/synth.log 2>&1

# --------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------

# $(call layout_stage,SCRIPT,LOG)
layout_stage = $(PNR) -log $(2) $(1)

# The tree builder spends skew on timing unless a limit bounds it.  Its
# leaves aim at a 60 ps edge at SS rather than the libraries' 37.5 ps,
# which at TT stays under the 60 ps clock slew limit and saves a third of
# the top's clock buffers.
export CTS_TOOL_ARGS = -max_skew $(CTS_MAX_SKEW) -max_slew 60

# Procedures that the layout scripts call where a step needs the
# router's own options
export LAYOUT_HOOKS = tools/layout_hooks.tcl

# Hold repair pads only ends that miss their margin
export HOLD_TOOL_ARGS = -hold_missed_only

# --------------------------------------------------------------------
# Equivalence
# --------------------------------------------------------------------

# $(call equivalence,TOP,NETLIST,STAGES,WORK_DIR,RTL)
equivalence = tools/equivalence.sh $(1) $(2) $(3) $(4) $(5)
