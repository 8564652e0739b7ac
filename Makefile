# Shader slice

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

# Design
TOP      ?= shader_slice
LANES    ?= 4
SDC_FILE ?= constraints/shader_slice.sdc
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

# Flow
THREADS      ?= 8
FLOW_DIR     ?= build/flow
LOG_DIR      := $(FLOW_DIR)/logs
REPORT_DIR   := $(FLOW_DIR)/reports
STAMP_DIR    := $(FLOW_DIR)/stamps
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_LIST     := $(FLOW_DIR)/rtl_files.txt

export TOP LANES SDC_FILE THREADS FLOW_DIR PLATFORM_DIR RTL_LIST
export SYNTH_DIR := $(FLOW_DIR)

.PHONY: synth floorplan place picture clean-flow FORCE

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
place: $(FLOW_DIR)/3_place.odb
picture: $(FLOW_DIR)/layout.png

# Stage inputs
# A stage reruns when the content of its inputs or settings changes. Dates
# are not used, because a fresh checkout gives every source a new one.
INPUTS_synth     = tools/synth.tcl $(SDC_FILE) $(RTL_FILES)
SETTINGS_synth   = $(TOP) $(LANES) $(RTL_FILES)
INPUTS_floorplan = flow/settings.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl
INPUTS_place     = flow/settings.tcl flow/timing.tcl flow/place.tcl flow/scan_stitch.tcl $(SDC_FILE)
INPUTS_picture   = flow/picture.tcl

# Hash the inputs of a stage
# The sum file is rewritten only when the hash changes, so its date moves
# only then.
$(STAMP_DIR)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ echo "$(SETTINGS_$*)"; sha256sum $(INPUTS_$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stage $* has new inputs"; fi

# Stages
$(RTL_LIST): $(STAMP_DIR)/synth.sum
	@printf '%s\n' $(RTL_FILES) > $@
$(FLOW_DIR)/1_synth.v: $(RTL_LIST)
$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/1_synth.v $(STAMP_DIR)/floorplan.sum
$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/2_floorplan.odb $(STAMP_DIR)/place.sum
$(FLOW_DIR)/3_place.def: $(FLOW_DIR)/3_place.odb ;

# Picture of the placed layout
$(FLOW_DIR)/layout.png: $(FLOW_DIR)/3_place.def $(STAMP_DIR)/picture.sum
	@mkdir -p $(LOG_DIR)
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl 2>&1 | tee $(LOG_DIR)/picture.log

clean-flow:
	rm -rf $(FLOW_DIR)

# Tool commands and the rules that run them
include tools/tools.mk
