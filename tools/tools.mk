# Tool commands of the implementation flow, included by the top Makefile

SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr

# Synthesis script, run from the project root. Its SDC runs confined to its
# own folder, so the sign-off helper's folder is opened to it.
SYNTH_SCRIPT := tools/synth.tcl
export SDC_READ_DIR ?= /opt/signoff
run_synth = $(SYNTH_EXE) $(SYNTH_SCRIPT)

# One layout stage: a Tcl script of OpenROAD commands
run_pnr = $(PNR_EXE) -exit $(1)

# Versions, for the stage logs
tool_versions = { $(SYNTH_EXE) --version; $(PNR_EXE) -version; }
