# ==========================================================================
# tools.mk
# Tool command lines for every stage
# ==========================================================================

# ---------------------------------------------------------------- versions --
SYNTH_TOOL  := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL    := poppy
EQUIV_TOOL  := eqcheck

TOOL_VERSIONS = $(shell gatesyn --version 2>/dev/null; laypnr --version 2>/dev/null)

# -------------------------------------------------------------- synthesis --
# $(call run_synth,LOG): the environment carries the design, libraries and
# constraints (SYNTH_* variables of the Makefile).
run_synth = gatesyn tools/synth.tcl > $(1) 2>&1

SYNTH_SCRIPT := tools/synth.tcl

# ----------------------------------------------------------------- layout --
# $(call run_layout,SCRIPT,LOG): one stage script in a fresh session.
run_layout = laypnr -exit $(1) > $(2) 2>&1

# Options of the layout tool that OpenROAD lacks, sourced by the stages
LAYOUT_OPTIONS := tools/layout_options.tcl
