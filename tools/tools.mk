# Tool commands for the Makefile

# Commands
SYNTH ?= gatesyn
PNR   ?= laypnr -no_init -no_splash -exit -threads $(THREADS)
SIM   ?= poppy sim
EQUIV ?= eqcheck

# Synthesis
# The script takes its settings from the variables that the Makefile exports.
$(FLOW_DIR)/1_synth.v:
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	$(SYNTH) tools/synth.tcl 2>&1 | tee $(LOG_DIR)/1_synth.log

# Floorplan, power grid and scan flip-flops
$(FLOW_DIR)/2_floorplan.odb:
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	$(PNR) -log $(LOG_DIR)/2_floorplan.log flow/floorplan.tcl

# Placement and scan stitching
$(FLOW_DIR)/3_place.odb:
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	$(PNR) -log $(LOG_DIR)/3_place.log flow/place.tcl
