# Implementation flow of ctf

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk
include flow/config.mk

# Sources
RTL_FILES ?= $(if $(wildcard design.json),\
  $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),\
  rtl/ctf_pkg.sv $(filter-out rtl/ctf_pkg.sv,$(sort $(wildcard rtl/*.sv))))
SDC_FILE ?= constraints/ctf_func.sdc
SDC_FILES ?= $(SDC_FILE) $(filter-out $(SDC_FILE),$(wildcard constraints/*.sdc))
export RTL_FILES SDC_FILE

# Build folders
FLOW_DIR ?= build/flow
export RESULTS_DIR := $(FLOW_DIR)/results
export REPORTS_DIR := $(FLOW_DIR)/reports
export OBJECTS_DIR := $(FLOW_DIR)/objects
LOG_DIR := $(FLOW_DIR)/logs
STAMP_DIR := $(FLOW_DIR)/stamps

# Run-time copies of the SRAM's views and the kit's wire values
export SRAM_LIB := $(OBJECTS_DIR)/$(SRAM_NAME).lib
export SRAM_LEF := $(OBJECTS_DIR)/$(SRAM_NAME).lef
export SET_RC_FILE := $(OBJECTS_DIR)/setRC.tcl

.PHONY: all synth floorplan scan place resize unit-cells core-size \
  check-floorplan check-floorplan-cases image clean-flow FORCE

all: resize

synth: $(RESULTS_DIR)/1_synth.v
floorplan: $(RESULTS_DIR)/2_floorplan.odb
scan: $(RESULTS_DIR)/3_scan.odb
place: $(RESULTS_DIR)/4_place.odb
resize: $(RESULTS_DIR)/5_resize.odb

$(RESULTS_DIR) $(REPORTS_DIR) $(OBJECTS_DIR) $(LOG_DIR) $(STAMP_DIR):
	mkdir -p $@

# The SRAM's 0.04 ns slew limit on its address and mask pins is met by no
# cell and stops repair, and its LEF has no antenna values.
$(SRAM_LIB): $(SRAM_DIR)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib | $(OBJECTS_DIR)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

$(SRAM_LEF): $(SRAM_DIR)/lef/$(SRAM_NAME).lef | $(OBJECTS_DIR)
	python3 flow/sram_lef.py $< $@

$(SET_RC_FILE): $(PLATFORM_DIR)/setRC.tcl | $(OBJECTS_DIR)
	cp $< $@

# stamp(stage, files, settings)
# A stage is redone when the content of its inputs changes, not their dates:
# its stamp holds the hashes of its files and the values of its settings,
# and is rewritten only when these differ.
define stamp
$(STAMP_DIR)/$(1).sha: $(2) FORCE | $(STAMP_DIR)
	@{ sha256sum $(2); echo '$(foreach name,$(3),$(name)=$($(name)))'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

VIEWS := $(SRAM_LIB) $(SRAM_LEF)
LAYOUT_VIEWS := $(VIEWS) $(SET_RC_FILE) flow/common.tcl

$(eval $(call stamp,1_synth,$(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) $(VIEWS),\
  DESIGN_NAME TECH_LEF SC_LEF SLOW_LIB DONT_USE_CELLS SYNTH_KEEP_MODULES THREADS))
$(eval $(call stamp,2_floorplan,$(RESULTS_DIR)/1_synth.v $(SDC_FILES) flow/2_floorplan.tcl \
  $(PIN_ORDER_FILE) $(LAYOUT_VIEWS),DONT_USE_CELLS PLACE_SITE SRAM_NAME \
  CORE_WIDTH CORE_HEIGHT CORE_MARGIN_X CORE_MARGIN_Y SOUTH_LOGIC_HEIGHT CENTRE_HEIGHT \
  MACRO_CHANNEL MACRO_EAST_GAP MACRO_GRID_Y MACRO_TOP_OFFSET MACRO_HALO IO_PLACER_H \
  IO_PLACER_V MIN_ROUTING_LAYER MAX_ROUTING_LAYER POWER_LAYER TAP_CELL_NAME TAP_DISTANCE \
  PDN_RAIL_WIDTH PDN_MET4_WIDTH PDN_MET4_PITCH PDN_MET5_WIDTH PDN_MET5_PITCH))
$(eval $(call stamp,3_scan,$(RESULTS_DIR)/2_floorplan.odb $(SDC_FILES) flow/3_scan.tcl \
  $(LAYOUT_VIEWS),DONT_USE_CELLS TIE_CELL_NAME))
$(eval $(call stamp,4_place,$(RESULTS_DIR)/3_scan.odb $(SDC_FILES) flow/4_place.tcl \
  $(LAYOUT_VIEWS),DONT_USE_CELLS TIE_CELL_NAME PLACE_DENSITY GPL_TIMING_DRIVEN \
  GPL_ROUTABILITY_DRIVEN))
$(eval $(call stamp,5_resize,$(RESULTS_DIR)/4_place.odb $(SDC_FILES) flow/5_resize.tcl \
  $(LAYOUT_VIEWS),DONT_USE_CELLS TIE_CELL_NAME SETUP_SLACK_MARGIN MAX_REPAIR_UTILIZATION \
  GRT_LAYER_ADJUSTMENTS))

# run_stage(stage, command)
define run_stage
	@mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR)
	@$(tool_versions) > $(LOG_DIR)/$(1).log 2>&1
	/usr/bin/time -f '$(1): %e s elapsed, %M kB peak' -a -o $(LOG_DIR)/times.log \
	  $(2) >> $(LOG_DIR)/$(1).log 2>&1 || { tail -20 $(LOG_DIR)/$(1).log; exit 1; }
	@tail -1 $(LOG_DIR)/times.log
endef

$(RESULTS_DIR)/1_synth.v: $(STAMP_DIR)/1_synth.sha
	$(call run_stage,1_synth,$(run_synth))

$(RESULTS_DIR)/2_floorplan.odb: $(STAMP_DIR)/2_floorplan.sha
	$(call run_stage,2_floorplan,$(call run_pnr,flow/2_floorplan.tcl))

$(RESULTS_DIR)/3_scan.odb: $(STAMP_DIR)/3_scan.sha
	$(call run_stage,3_scan,$(call run_pnr,flow/3_scan.tcl))

$(RESULTS_DIR)/4_place.odb: $(STAMP_DIR)/4_place.sha
	$(call run_stage,4_place,$(call run_pnr,flow/4_place.tcl))

$(RESULTS_DIR)/5_resize.odb: $(STAMP_DIR)/5_resize.sha
	$(call run_stage,5_resize,$(call run_pnr,flow/5_resize.tcl))

# Cell count by unit, against the plan's estimates
unit-cells: $(RESULTS_DIR)/1_synth.v
	python3 flow/unit_cells.py $< | tee $(REPORTS_DIR)/1_synth_units.rpt

# Core outline from the synthesized netlist
core-size: $(RESULTS_DIR)/1_synth.v
	python3 flow/core_size.py --netlist $< --lef $(SC_LEF) --lef $(SRAM_DIR)/lef/$(SRAM_NAME).lef \
	  --utilization $(CORE_UTILIZATION) --tap-cell $(TAP_CELL_NAME) --tap-distance $(TAP_DISTANCE)

# Floorplan check on the placed layout, and on the cases that must fail
CHECK_FLOORPLAN = python3 flow/check_floorplan.py --def $(RESULTS_DIR)/5_resize.def \
  --netlist $(RESULTS_DIR)/1_synth.v --config flow/config.mk --pin-order $(PIN_ORDER_FILE) \
  --lef $(SC_LEF) --lef $(SRAM_DIR)/lef/$(SRAM_NAME).lef

check-floorplan: $(RESULTS_DIR)/5_resize.odb
	$(CHECK_FLOORPLAN)

check-floorplan-cases: $(RESULTS_DIR)/5_resize.odb
	@for case in tests/cases/floorplan_*.cfg; do \
	  if $(CHECK_FLOORPLAN) --case $$case > $(REPORTS_DIR)/$$(basename $$case .cfg).rpt; then \
	    echo "$$case: passed, but must fail"; exit 1; \
	  else \
	    echo "$$case: failed as it must"; grep FAIL $(REPORTS_DIR)/$$(basename $$case .cfg).rpt; \
	  fi; \
	done

# Picture of the placed layout
image: $(REPORTS_DIR)/5_resize.png

$(REPORTS_DIR)/5_resize.png: $(RESULTS_DIR)/5_resize.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/image.tcl > $(LOG_DIR)/image.log 2>&1

clean-flow:
	rm -rf $(FLOW_DIR)/results $(FLOW_DIR)/reports $(FLOW_DIR)/objects $(FLOW_DIR)/logs $(FLOW_DIR)/stamps

# Sign-off and continuous integration
SIGNOFF_CONFIG := signoff/ctf.toml
CI_DIR := build/ci

.PHONY: ci ci-function ci-early unit-tests

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j 4 --out $(CI_DIR)/function

ci-early: $(RESULTS_DIR)/5_resize.odb
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS_DIR)/5_resize.def -j 4 --out $(CI_DIR)/early

ci: ci-function resize check-floorplan check-floorplan-cases ci-early

unit-tests:
	for script in tests/unit/run_*.sh; do bash $$script || exit 1; done
