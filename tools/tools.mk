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

# Clock tree and timing repair
$(FLOW_DIR)/4_cts.odb:
	$(PNR) -log $(LOG_DIR)/4_cts.log flow/cts.tcl

# Global route and repair on the routes
$(FLOW_DIR)/5_1_grt.odb:
	$(PNR) -log $(LOG_DIR)/5_1_grt.log flow/global_route.tcl

# Detailed route
$(FLOW_DIR)/5_2_route.odb:
	$(PNR) -log $(LOG_DIR)/5_2_route.log flow/detail_route.tcl

# Routed ECO
$(FLOW_DIR)/5_3_eco.odb:
	$(PNR) -log $(LOG_DIR)/5_3_eco.log flow/eco.tcl

# Fill, final database and timing
$(FLOW_DIR)/6_final.odb:
	$(PNR) -log $(LOG_DIR)/6_final.log flow/final.tcl

# Clock tree measurement
# It runs on every call, so that a limit given on the command line is checked.
clock_tree: $(FLOW_DIR)/6_final.odb
	$(PNR) -log $(LOG_DIR)/clock_tree.log flow/clock_tree.tcl

# Timing models, one corner a session
$(VIEW_DIR)/$(TOP)_%.lib: $(FLOW_DIR)/6_final.odb $(STAMP_DIR)/views.sum
	VIEW=$* $(PNR) -log $(LOG_DIR)/views_$*.log flow/views.tcl

# Abstract, netlist and constraints
$(VIEW_DIR)/$(TOP).lef $(VIEW_DIR)/$(TOP).v $(VIEW_DIR)/$(TOP).sdc &: $(FLOW_DIR)/6_final.odb $(STAMP_DIR)/views.sum
	$(PNR) -log $(LOG_DIR)/views_abstract.log flow/abstract.tcl

# Placed design checks, one session a mode
# A name in the SDC that matches nothing is only a warning while reading, so
# the log is searched for it.
check-place: $(FLOW_DIR)/3_place.odb
	@mkdir -p $(LOG_DIR)
	@for mode in func shift; do \
	  SIGNOFF_MODE=$$mode CHECK_DB=$(FLOW_DIR)/3_place.odb $(PNR) -log $(LOG_DIR)/check_place_$$mode.log flow/check_place.tcl > /dev/null || { tail -n 20 $(LOG_DIR)/check_place_$$mode.log; exit 1; }; \
	  if grep -E '\[WARNING STA-[0-9]+\].*not found' $(LOG_DIR)/check_place_$$mode.log; then echo "check-place: FAIL $$mode constraints name objects that do not exist"; exit 1; fi; \
	  grep '^check-place:' $(LOG_DIR)/check_place_$$mode.log; \
	done
