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

# Equivalence of a netlist with the RTL (netlist, output folder), and the
# failing case of a netlist with two bits swapped
equiv_check = STAGES=$(RESULTS_DIR)/1_synth_stages tools/eqcheck.sh $(1) $(2)
equiv_check_case = STAGES=$(RESULTS_DIR)/1_synth_stages tools/eqcheck_swapped_bit.sh $(1) $(2)
