# Shader slice

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

# Design
TOP      ?= shader_slice
SDC_FILE ?= constraints/shader_slice.sdc

# Four-lane derivative
# TOP = shader_slice_x4 selects its lane count, folders and settings. The
# values that a make of the two-lane slice exports are not taken over, so
# that a make for one level called from the other gets the right ones; only
# the command line can set them.
LEVEL_SETTINGS = flow/settings_two_lane.tcl
LEVEL_VIEWS    =
ifeq ($(TOP),shader_slice_x4)
ifneq ($(origin LANES),command line)
LANES := 4
endif
ifneq ($(origin FLOW_DIR),command line)
FLOW_DIR := build/x4/flow
endif
ifneq ($(origin VIEW_DIR),command line)
VIEW_DIR := build/x4/views
endif
SIGNOFF_DIR     ?= build/x4/signoff
DOC_PICTURE_DIR ?= doc/x4
LEVEL_SETTINGS   = flow/settings_x4.tcl
RTL_FILES       ?= $(sort $(wildcard rtl/*.sv))
endif

# Levels over the four-lane slice built from ECO 1's copy
# TOP = shader_slice_x4_1ghz (the 1 GHz grade) and TOP = shader_slice_x4_compact
# (the four-lane slice in the two-lane outline) build from the RTL copy that
# ECO 1's patches make, with the level's own top beside it from rtl/<level>/,
# and read the four-lane settings, then their own. Their bench is the patched
# four-lane bench under the level's names, and their folders are
# build/<level>/, with <level> the top less its shader_slice_ prefix.
DERIVED_LEVELS = shader_slice_x4_1ghz shader_slice_x4_compact
ifneq ($(filter $(DERIVED_LEVELS),$(TOP)),)
LEVEL_NAME      := $(patsubst shader_slice_%,%,$(TOP))
ifneq ($(origin LANES),command line)
LANES := 4
endif
ifneq ($(origin FLOW_DIR),command line)
FLOW_DIR := build/$(LEVEL_NAME)/flow
endif
ifneq ($(origin VIEW_DIR),command line)
VIEW_DIR := build/$(LEVEL_NAME)/views
endif
SIGNOFF_DIR     ?= build/$(LEVEL_NAME)/signoff
DOC_PICTURE_DIR ?= doc/$(LEVEL_NAME)
LEVEL_SETTINGS   = flow/settings_x4.tcl flow/settings_$(LEVEL_NAME).tcl
LEVEL_SRC        = build/eco1/src
LEVEL_BENCH      = build/$(LEVEL_NAME)/src/tb/$(TOP)_tb.sv
RTL_FILES       ?= $(addprefix $(LEVEL_SRC)/,$(filter-out rtl/shader_slice_x4.sv,$(sort $(wildcard rtl/*.sv)))) \
                   $(sort $(wildcard rtl/$(LEVEL_NAME)/*.sv))
VIEW_SOURCE     ?= $(FLOW_DIR)

# Add a TT timing model and insertion report to the level's views
LEVEL_VIEWS      = _tt.lib _insertion_tt.rpt
endif

# The grade's own constraints and feed points, a bump of each rail every 21.6 um
ifeq ($(TOP),shader_slice_x4_1ghz)
ifneq ($(origin SDC_FILE),command line)
SDC_FILE := constraints/shader_slice_x4_1ghz.sdc
endif
IR_SOURCES_OPTIONS = --bump-pitch 21.6
endif

# The compact's feed points on the two-lane tracks, a bump of each rail every
# 21.6 um: on its mesh of 10.8 um that is every other strap from the two-lane
# points, VDD at 9.6 + 21.6a um and VSS at 16.8 + 21.6a um
ifeq ($(TOP),shader_slice_x4_compact)
IR_SOURCES_OPTIONS = --bump-pitch 21.6
endif

# Two-lane slice
# The derivative's top is left out, so that the slice reads the RTL it was
# released with.
LANES     ?= 2
RTL_FILES ?= $(sort $(filter-out rtl/shader_slice_x4.sv,$(wildcard rtl/*.sv)))

# ECO 1 layout folders
# The hand-off views come from the ECO's database.
ifeq ($(TOP),shader_slice_x4)
ECO1_BASE_DIR ?= build/x4/flow
ECO1_DIR      ?= build/x4/eco1/layout
else
ECO1_BASE_DIR ?= build/flow
ECO1_DIR      ?= build/eco1/layout
endif
VIEW_SOURCE ?= $(ECO1_DIR)

# ECO on a released level
# ECO = eco1 applies the patches in eco/eco1/ to a copy of the RTL and of the
# two-lane bench, derives the four-lane bench from the patched one, and gives
# the level the configuration signoff/$(TOP)_eco1.toml and folders of its own
# under build/eco1/ (build/x4/eco1/ at four lanes). The base RTL and scripts
# stay as they are. As for the level, only the command line sets the folders.
ECO ?=
ifneq ($(ECO),)
ECO_DIR     := eco/$(ECO)
ECO_SRC     := build/$(ECO)/src
ECO_LEVEL   := $(if $(filter shader_slice_x4,$(TOP)),build/x4/$(ECO),build/$(ECO))
ECO_PATCHES := $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_RTL     := $(sort $(wildcard rtl/*.sv))
ECO_INPUTS  := $(ECO_PATCHES) $(ECO_RTL) tb/shader_slice_tb.sv tests/x4/derive_bench.py
ECO_COPY    := $(addprefix $(ECO_SRC)/,$(ECO_RTL) tb/shader_slice_tb.sv tb/x4/shader_slice_x4_tb.sv)
ECO_SUM     := build/$(ECO)/stamps/source.sum
ifeq ($(ECO_PATCHES),)
$(error ECO = $(ECO): no patch in $(ECO_DIR))
endif

ifneq ($(origin FLOW_DIR),command line)
FLOW_DIR := $(ECO_LEVEL)/flow
endif
ifneq ($(origin VIEW_DIR),command line)
VIEW_DIR := $(ECO_LEVEL)/views
endif
ifneq ($(origin SIGNOFF_DIR),command line)
SIGNOFF_DIR := $(ECO_LEVEL)/signoff
endif
ifneq ($(origin RTL_FILES),command line)
RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
endif
SIGNOFF_CONFIG := signoff/$(TOP)_$(ECO).toml
TB_DIR         := $(ECO_SRC)/tb
EARLY_INPUT     = $(FLOW_DIR)/1_synth.v

# Keep synth the default goal ahead of the rules below
.DEFAULT_GOAL := synth

.PHONY: eco-source
eco-source: $(ECO_COPY)

# Hash the copy's inputs
# As for a stage, the sum file moves only when their content changes. Both
# levels share the copy, so the new sum goes to a file of this shell's own,
# and two makes that hash it at once do not take each other's file away.
$(ECO_SUM): FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum $(ECO_INPUTS) > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(ECO) has new sources or patches"; fi

# Patch a copy of the sources
# A patch must apply exactly. If one does not, the copy is removed, so that no
# half-patched source is left to build from.
$(ECO_COPY) &: $(ECO_SUM)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp $(ECO_RTL) $(ECO_SRC)/rtl/
	cp tb/shader_slice_tb.sv $(ECO_SRC)/tb/
	for file in $(ECO_PATCHES); do \
	  echo "applying $$file"; \
	  patch -p1 -d $(ECO_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$file || \
	    { echo "$(ECO): $$file does not apply to the sources"; rm -rf $(ECO_SRC); exit 1; }; \
	done
	python3 tests/x4/derive_bench.py --source $(ECO_SRC)/tb/shader_slice_tb.sv \
	  --target $(ECO_SRC)/tb/x4/shader_slice_x4_tb.sv || { rm -rf $(ECO_SRC); exit 1; }

# Read the copy in synthesis and sign-off
$(FLOW_DIR)/stamps/synth.sum: $(ECO_COPY)
signoff-function signoff-early: $(ECO_COPY)

# Build the patched RTL like the base
# Synthesis takes the base's choices for every operator that the patch leaves
# alone, so that the ECO's netlist and its layout, which is the base's, can
# be proved equal. Built apart, the datapaths came out in other forms, and
# the sign-off proof had not ended after 30 minutes.
SYNTH_LIKE := $(ECO1_BASE_DIR)/synth_choices.txt
$(FLOW_DIR)/1_synth.v: $(SYNTH_LIKE)
$(SYNTH_LIKE):
	$(MAKE) synth ECO= FLOW_DIR=$(ECO1_BASE_DIR)
else
SYNTH_LIKE :=
$(FLOW_DIR)/synth_choices.txt: $(FLOW_DIR)/1_synth.v ;
endif
export SYNTH_LIKE


# Sources of a level over ECO 1's copy
# The patched copy is made by a make of ECO 1, and the level's bench is the
# patched four-lane bench with its module and design names changed. The new
# bench goes to a file of this shell's own, so that two makes at once do not
# take each other's file away.
ifneq ($(filter $(DERIVED_LEVELS),$(TOP)),)
.PHONY: level-source
level-source: $(LEVEL_BENCH)

$(LEVEL_BENCH): FORCE
	$(MAKE) --no-print-directory eco-source ECO=eco1
	@mkdir -p $(@D)
	@new=$@.new.$$$$; python3 tests/x4/rename_bench.py --top $(TOP) --source $(LEVEL_SRC)/tb/x4/shader_slice_x4_tb.sv \
	  --target $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(FLOW_DIR)/stamps/synth.sum: $(LEVEL_BENCH)
signoff-function signoff-early xcheck xcheck-selftest: $(LEVEL_BENCH)
endif

# Flow
THREADS      ?= 8
FLOW_DIR     ?= build/flow
LOG_DIR      := $(FLOW_DIR)/logs
REPORT_DIR   := $(FLOW_DIR)/reports
STAMP_DIR    := $(FLOW_DIR)/stamps
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_LIST     := $(FLOW_DIR)/rtl_files.txt
VIEW_DIR     ?= build/views
PICTURE_DIR  ?= $(FLOW_DIR)
PICTURES     := $(addprefix $(PICTURE_DIR)/,floorplan.png layout_routed.png clock_tree.png)
PYTHON_EXE   ?= python3

# Clock tree limits in ps, empty for those of flow/settings.tcl
CLOCK_LATENCY_LIMIT ?=
CLOCK_SKEW_LIMIT    ?=

export TOP LANES SDC_FILE THREADS FLOW_DIR PLATFORM_DIR RTL_LIST VIEW_DIR
export CLOCK_LATENCY_LIMIT CLOCK_SKEW_LIMIT
export SYNTH_DIR := $(FLOW_DIR)

.PHONY: synth floorplan place cts grt route eco final views clock_tree hold_buffers ir_sources picture flow clean-flow FORCE
.PHONY: stall-paths stall-paths-selftest clock-tree-selftest

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
place: $(FLOW_DIR)/3_place.odb
cts: $(FLOW_DIR)/4_cts.odb
grt: $(FLOW_DIR)/5_1_grt.odb
route: $(FLOW_DIR)/5_2_route.odb
eco: $(FLOW_DIR)/5_3_eco.odb
final: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.gds $(PICTURES)
picture: $(PICTURES)
hold_buffers: $(REPORT_DIR)/hold_buffers.rpt
ifneq ($(filter $(DERIVED_LEVELS),$(TOP)),)
flow: final clock_tree views hold_buffers
else
flow: final eco1-layout clock_tree views hold_buffers
endif

VIEWS := $(addprefix $(VIEW_DIR)/$(TOP),.gds _ss.lib _ff.lib .lef .v .sdc _ss.spef _ff.spef _insertion_ss.rpt \
           _insertion_ff.rpt $(LEVEL_VIEWS)) $(VIEW_DIR)/scan_chains.txt
views: $(VIEWS)

# Copy the layout view
# The top cell of the streamed layout is the design, so the copy keeps the
# macro name, which is read back first.
$(VIEW_DIR)/$(TOP).gds: $(VIEW_SOURCE)/6_final.gds
	@mkdir -p $(@D)
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); names = [cell.name for cell in layout.top_cells()]; sys.exit(0 if names == [sys.argv[2]] else f"{sys.argv[1]}: top cells {names}, not {sys.argv[2]}")' $< $(TOP)
	cp $< $@

# Stage inputs
# A stage reruns when the content of its inputs or settings changes. Dates
# are not used, because a fresh checkout gives every source a new one.
LAYOUT_SETTINGS  = $(strip flow/settings.tcl $(LEVEL_SETTINGS))
INPUTS_synth     = tools/synth.tcl $(SDC_FILE) $(RTL_FILES)
SETTINGS_synth   = $(TOP) $(LANES) $(RTL_FILES)
INPUTS_floorplan = $(LAYOUT_SETTINGS) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl \
                   flow/clock_gate_test.tcl
INPUTS_place     = $(LAYOUT_SETTINGS) flow/timing.tcl flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl $(SDC_FILE)
INPUTS_cts       = $(LAYOUT_SETTINGS) flow/corners.tcl flow/timing.tcl flow/cts.tcl flow/port_clocking.tcl \
                   flow/scan_reorder.tcl $(SDC_FILE)
INPUTS_grt       = $(LAYOUT_SETTINGS) flow/corners.tcl flow/timing.tcl flow/global_route.tcl $(SDC_FILE)
INPUTS_route     = $(LAYOUT_SETTINGS) flow/corners.tcl flow/timing.tcl flow/detail_route.tcl
INPUTS_eco       = $(LAYOUT_SETTINGS) flow/corners.tcl flow/timing.tcl flow/eco.tcl $(SDC_FILE)
INPUTS_final     = $(LAYOUT_SETTINGS) flow/corners.tcl flow/timing.tcl flow/final.tcl $(SDC_FILE)
INPUTS_gds       = flow/gds_merge.py
INPUTS_views     = $(LAYOUT_SETTINGS) flow/views.tcl flow/abstract.tcl flow/port_insertion.tcl $(SDC_FILE)
INPUTS_picture   = flow/picture.py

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
$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/3_place.odb $(STAMP_DIR)/cts.sum
$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/4_cts.odb $(STAMP_DIR)/grt.sum
$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/5_1_grt.odb $(STAMP_DIR)/route.sum
$(FLOW_DIR)/5_3_eco.odb: $(FLOW_DIR)/5_2_route.odb $(STAMP_DIR)/eco.sum
$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/5_3_eco.odb $(STAMP_DIR)/final.sum
$(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.spef: $(FLOW_DIR)/6_final.odb ;

# Stream the final layout
# The memories have no layout of their own and stay empty cells, which the
# report lists.
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.def $(STAMP_DIR)/gds.sum
	$(PYTHON_EXE) flow/gds_merge.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef \
	        $(PLATFORM_DIR)/lef/{fakeregfile_128x64,fakeregfile_64x64,fakeram7_128x64}.lef \
	  --gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_{R,L,SL}_220121a.gds \
	  --allow-empty 'fake.*' --report $(REPORT_DIR)/6_final_gds.rpt --out $@ 2>&1 | tee $(LOG_DIR)/6_final_gds.log

# Pictures of the final layout
# PICTURE_DIR can point elsewhere, to try a change of the script without
# overwriting the run's own pictures.
PICTURE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef \
               $(PLATFORM_DIR)/lef/{fakeregfile_128x64,fakeregfile_64x64,fakeram7_128x64}.lef

$(PICTURES) &: $(FLOW_DIR)/6_final.def $(STAMP_DIR)/picture.sum
	@mkdir -p $(LOG_DIR)
	$(PYTHON_EXE) flow/picture.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PICTURE_LEFS) \
	  --out-dir $(PICTURE_DIR) 2>&1 | tee $(LOG_DIR)/picture.log

# Picture of the placement by unit
.PHONY: place-picture
place-picture: $(PICTURE_DIR)/placement.png

$(PICTURE_DIR)/placement.png: $(FLOW_DIR)/3_place.def $(STAMP_DIR)/picture.sum
	@mkdir -p $(LOG_DIR)
	$(PYTHON_EXE) flow/picture.py --placement --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(PICTURE_LEFS) \
	  --out-dir $(PICTURE_DIR) 2>&1 | tee $(LOG_DIR)/picture_placement.log

# Copy the pictures into doc/
# They are generated files, so the README names the run that drew them. The
# derivative's go into a folder of their own.
DOC_PICTURE_DIR ?= doc

.PHONY: doc-pictures
doc-pictures: $(PICTURES)
	@mkdir -p $(DOC_PICTURE_DIR)
	cp $(PICTURES) $(DOC_PICTURE_DIR)/

# Hand-off parasitics and scan chains
# ASAP7 has one set of RC rules, so the two corners' files are the same.
$(VIEW_DIR)/$(TOP)_%.spef: $(VIEW_SOURCE)/6_final.spef
	@mkdir -p $(@D)
	cp $< $@
$(VIEW_DIR)/scan_chains.txt: $(FLOW_DIR)/6_final.odb
	@mkdir -p $(@D)
	cp $(FLOW_DIR)/scan_chains.txt $@

# Feed points for the IR-drop analysis
# The 1 GHz grade and the compact need a bump of each rail every 21.6 um.
IR_SOURCES_OPTIONS ?=

ir_sources: $(FLOW_DIR)/6_final.def
	$(PYTHON_EXE) flow/ir_sources.py $(IR_SOURCES_OPTIONS) $< signoff/$(TOP).toml

clean-flow:
	rm -rf $(FLOW_DIR)

# Floorplan, scan and cell checks
# CHECK_DEF can name a later layout, such as the final DEF.
CHECK_DIR    ?= $(FLOW_DIR)/checks
CHECK_DEF    ?= $(FLOW_DIR)/3_place.def
CHECK_CHAINS ?= $(FLOW_DIR)/scan_chains.txt

.PHONY: check-floorplan check-floorplan-selftest check-slvt

check-floorplan: $(FLOW_DIR)/3_place.odb $(CHECK_DEF)
	python3 flow/check_floorplan.py --def $(CHECK_DEF) --floorplan-def $(FLOW_DIR)/2_floorplan.def \
	  --chains $(CHECK_CHAINS)

check-floorplan-selftest: $(FLOW_DIR)/3_place.odb
	bash tests/floorplan_selftest.sh $(CHECK_DIR) $(FLOW_DIR)

check-slvt: $(CHECK_DEF)
	python3 flow/check_floorplan.py --cells --def $(CHECK_DEF)

# Two-lane reference of the compact
# The compact's floorplan check compares its pins, die and straps with a
# table taken from the two-lane abstract, which CI has no time to build. Where
# the two-lane views exist, regenerate the table and fail if it differs from
# the committed one. The abstract gives M8 as obstructions only, so the nets
# of those straps come from the layout that the views were written from.
TWO_LANE_TABLE ?= tests/x4_compact/two_lane_outline.txt
TWO_LANE_LEF   ?= build/views/shader_slice.lef
TWO_LANE_DEF   ?= build/eco1/layout/6_final.def

.PHONY: check-two-lane-table

check-two-lane-table:
	@mkdir -p $(CHECK_DIR)
	python3 flow/compare_outline.py table $(TWO_LANE_LEF) --nets-def $(TWO_LANE_DEF) \
	  -o $(CHECK_DIR)/two_lane_outline.txt
	diff $(TWO_LANE_TABLE) $(CHECK_DIR)/two_lane_outline.txt
	@echo "check-two-lane-table: $(TWO_LANE_TABLE) matches $(TWO_LANE_LEF)"

# Standard-cell area of two layouts by class
# AREA_FIRST and AREA_SECOND name two reports of make area-classes, by default
# the four-lane ECO 1 layout's and the level's own.
AREA_FIRST  ?= build/x4/eco1/layout/reports/area_classes.rpt
AREA_SECOND ?= $(REPORT_DIR)/area_classes.rpt
AREA_BROKEN  = $(CHECK_DIR)/area_classes_compare_selftest

.PHONY: area-classes-compare area-classes-compare-selftest

area-classes-compare:
	python3 flow/area_classes_compare.py $(AREA_FIRST) $(AREA_SECOND) | tee $(REPORT_DIR)/area_classes_compare.txt

# Show that the comparison fails on an unreadable row and on classes that do
# not add up to the total
area-classes-compare-selftest:
	@mkdir -p $(AREA_BROKEN)
	sed -E 's/^(logic +[0-9]+ +)[0-9.]+/\1n\/a/' $(AREA_SECOND) > $(AREA_BROKEN)/unparsed.rpt
	sed -E 's/^(logic +[0-9]+ +)[0-9]+/\1 1/' $(AREA_SECOND) > $(AREA_BROKEN)/sum.rpt
	@passed=0; failed=0; \
	for case in unparsed:'unparsed line' sum:'come to'; do \
	  name=$${case%%:*}; message=$${case#*:}; \
	  echo "area-classes-compare-selftest: $$name"; \
	  if python3 flow/area_classes_compare.py $(AREA_SECOND) $(AREA_BROKEN)/$$name.rpt > /dev/null 2> $(AREA_BROKEN)/$$name.log; then \
	    echo "area-classes-compare-selftest: $$name.rpt passed"; failed=$$((failed + 1)); \
	  elif grep "$$message" $(AREA_BROKEN)/$$name.log; then \
	    passed=$$((passed + 1)); \
	  else \
	    echo "area-classes-compare-selftest: $$name.rpt failed for another reason"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Failing path classes at placement
TRIAL_PERIOD_PS ?= $(if $(filter shader_slice_x4_1ghz,$(TOP)),1000,1250)

.PHONY: trial-paths

# Tests
.PHONY: test-unit bench

test-unit:
	python3 model/test_model.py
	tests/unit/run_fma.sh
	GRADE_1GHZ=1 tests/unit/run_fma.sh
	tests/unit/run_config.sh
	tests/unit/run_queue.sh

bench:
	tests/run_bench.sh

# Proofs of the 1 GHz grade's multiply-add rows and texture pick
PROOF_DIR ?= build/proofs

.PHONY: booth-proof booth-proof-selftest texture-pick-bmc texture-pick-bmc-selftest

booth-proof:
	python3 tests/proofs/booth_proof.py --work $(PROOF_DIR)/booth

booth-proof-selftest:
	bash tests/proofs/booth_selftest.sh $(PROOF_DIR)/booth_selftest

texture-pick-bmc:
	bash tests/proofs/texture_pick_bmc.sh $(PROOF_DIR)/texture_pick

texture-pick-bmc-selftest:
	bash tests/proofs/texture_pick_selftest.sh $(PROOF_DIR)/texture_pick_selftest

# Sign-off runs
# Each partial run gets a folder of its own, because a run empties its folder.
SIGNOFF_CONFIG ?= signoff/$(TOP).toml
SIGNOFF         = signoff run $(SIGNOFF_CONFIG)
SIGNOFF_CORES  ?= 8
SIGNOFF_DIR    ?= build/signoff
SIGNOFF_ARGS   ?=
EARLY_INPUT    ?= $(FLOW_DIR)/3_place.def

.PHONY: signoff-function signoff-early signoff own-checks ci

signoff-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)/function

signoff-early: $(EARLY_INPUT)
	$(SIGNOFF) --early $(EARLY_INPUT) -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)/early

# Run the project's own checks, which the sign-off command does not make
# The four-lane slice and the levels over it add the lost issue slots of the
# workload.
LEVEL_CHECKS = check-views check-views-selftest core-reset-wave core-reset-wave-selftest \
               core-reset-ports core-reset-ports-selftest
ifneq ($(filter shader_slice_x4 $(DERIVED_LEVELS),$(TOP)),)
LEVEL_CHECKS += lost-slots lost-slots-selftest
endif

own-checks: clock_tree check-place check-floorplan check-slvt xcheck scan-sim \
            stall-paths stall-paths-selftest clock-tree-selftest ring-load ring-load-selftest $(LEVEL_CHECKS)

# Lost vector issue slots of the four-lane workload
# The monitor reads the scheduler inside the RTL, which the signed-off bench
# may not, so the seeds run in a build of their own.
.PHONY: lost-slots lost-slots-selftest

ifneq ($(filter $(DERIVED_LEVELS),$(TOP)),)
LOST_SLOTS = bash tests/x4/lost_slots.sh --level $(TOP)
LOST_SLOTS_DIR = build/$(LEVEL_NAME)/checks
lost-slots lost-slots-selftest: $(LEVEL_BENCH)
else
LOST_SLOTS = bash tests/x4/lost_slots.sh
LOST_SLOTS_DIR = build/x4/checks
endif

lost-slots:
	$(LOST_SLOTS) $(LOST_SLOTS_DIR)/lost_slots

lost-slots-selftest:
	$(LOST_SLOTS) --selftest $(LOST_SLOTS_DIR)/lost_slots_selftest

# Reset and ring write timing
# The bench's core_reset and ring_reset runs, with a monitor bound in that
# counts the edges from each reset pin and each accepted ring write, on the
# base RTL and on ECO 1's copy.
.PHONY: reset-figures

RESET_LATENCY_JOBS  ?= 4
RESET_LATENCY_SEEDS ?= 500

reset-figures:
	$(MAKE) eco-source ECO=eco1
	bash tests/resets/run_figures.sh $(CHECK_DIR)/reset_figures

# attr_ready latency after core resets and at power-up
# Resets of 1 to 300 cycles with rst_n falling at every third of a clk period
# across a ring cycle, with no write, a write accepted up to five ring cycles
# before the fall, or flits sent for the first to sixth ring edge after it, at
# three fixed ring_clk phases and with ring_clk 0.6% slow or fast; and 500
# power-ups from random flip-flop values per ring clock ratio. Figures only: it
# fails when the slice does not come back or the sweep after the fall stops
# short.
.PHONY: reset-latency

reset-latency:
	$(if $(filter $(DERIVED_LEVELS),$(TOP)),$(MAKE) eco-source ECO=eco1)
	bash tests/resets/run_latency.sh --level $(TOP) --jobs $(RESET_LATENCY_JOBS) --seeds $(RESET_LATENCY_SEEDS) $(CHECK_DIR)/attr_ready_latency

# Core reset and the first wave after it
# Waves offered at the first cycle that attr_ready allows after core resets of
# 1 to 60 cycles, with and without a ring write in flight, at ring clocks 2, 4
# and 16 times slower than clk, and at power-up with ring_clk started late.
# The self-test takes the repair out of a copy of the RTL and must fail.
CORE_RESET_WAVE_DIR ?= build/core_reset_wave/$(TOP)$(if $(ECO),_$(ECO))
CORE_RESET_WAVE      = bash tests/core_reset_wave/run.sh --level $(TOP) $(if $(ECO),--eco1)

.PHONY: core-reset-wave core-reset-wave-selftest

ifneq ($(filter $(DERIVED_LEVELS),$(TOP)),)
core-reset-wave core-reset-wave-selftest: $(LEVEL_BENCH)
endif
ifneq ($(ECO),)
core-reset-wave core-reset-wave-selftest: $(ECO_COPY)
endif

core-reset-wave:
	$(CORE_RESET_WAVE) $(CORE_RESET_WAVE_DIR)

core-reset-wave-selftest:
	$(CORE_RESET_WAVE) --selftest $(CORE_RESET_WAVE_DIR)_selftest

# Handshake ports at core resets of one and two cycles
# The neighbours leave reset at the first edge that samples rst_n high and
# drive right after it. A one-beat wave offered then must run on the cleared
# configuration, a quad and a request waiting at their ports must not transfer
# after the reset, and no handshake output may be high at an edge that ends a
# cycle of the synchronized reset. The self-test takes the port gate out of a
# copy of the RTL and must fail.
CORE_RESET_PORTS_DIR ?= build/core_reset_ports/$(TOP)$(if $(ECO),_$(ECO))
CORE_RESET_PORTS      = bash tests/core_reset_ports/run.sh --level $(TOP) $(if $(ECO),--eco1)

.PHONY: core-reset-ports core-reset-ports-selftest

ifneq ($(filter $(DERIVED_LEVELS),$(TOP)),)
core-reset-ports core-reset-ports-selftest: $(LEVEL_BENCH)
endif
ifneq ($(ECO),)
core-reset-ports core-reset-ports-selftest: $(ECO_COPY)
endif

core-reset-ports:
	$(CORE_RESET_PORTS) $(CORE_RESET_PORTS_DIR)

core-reset-ports-selftest:
	$(CORE_RESET_PORTS) --selftest $(CORE_RESET_PORTS_DIR)_selftest

# Program load over 32 ring stages
# Each run loads 256 words into every stage and holds the load to
# 256 x (ring registers + master stages). The ECO 1 node is run against 32
# registers and the base node against 64, and the self-test runs the base node
# against 32, which must fail on the load figure alone.
RING_LOAD_DIR       ?= build/checks/ring_load
RING_LOAD_ECO_NODE  ?= $(RING_LOAD_DIR)/eco1/rtl/ring_node.sv
RING_LOAD_SOURCES    = tests/ring_load/ring_load_tb.sv rtl/bit_sync.sv rtl/reset_sync.sv rtl/word_sync.sv

# The master drives the first stage from one register and chooses that
# register's next flit from the flit returning in the same cycle. A ring hop is
# timed from a register at each end, so this is the smallest master.
RING_MASTER_STAGES  ?= 1

RING_LOAD_NODE_eco            = $(RING_LOAD_ECO_NODE)
RING_LOAD_REGISTERS_eco       = 32
RING_LOAD_NODE_base           = rtl/ring_node.sv
RING_LOAD_REGISTERS_base      = 64
RING_LOAD_NODE_selftest       = rtl/ring_node.sv
RING_LOAD_REGISTERS_selftest  = 32

.PHONY: ring-load ring-load-selftest

# Patch a copy of the ring node
$(RING_LOAD_DIR)/eco1/rtl/ring_node.sv: rtl/ring_node.sv eco/eco1/ring_node.patch
	@mkdir -p $(@D)
	cp rtl/ring_node.sv $@
	patch -s -p1 -d $(RING_LOAD_DIR)/eco1 < eco/eco1/ring_node.patch

$(RING_LOAD_DIR)/eco/sim.log: $(RING_LOAD_ECO_NODE)

ring-load: $(RING_LOAD_DIR)/eco/sim.log $(RING_LOAD_DIR)/base/sim.log
	@passed=0; failed=0; \
	for run in eco base; do \
	  log=$(RING_LOAD_DIR)/$$run/sim.log; \
	  sed -n "s/^FIGURE /ring-load: $$run /p" $$log; \
	  if [ "$$(cat $(RING_LOAD_DIR)/$$run/exit)" = 0 ] && grep -q '^3 passed, 0 failed$$' $$log; then \
	    passed=$$((passed + 1)); \
	  else \
	    echo "ring-load: the $$run ring node failed, see $$log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ring-load-selftest: $(RING_LOAD_DIR)/selftest/sim.log
	@log=$(RING_LOAD_DIR)/selftest/sim.log; \
	if [ "$$(cat $(RING_LOAD_DIR)/selftest/exit)" = 0 ]; then \
	  echo "ring-load-selftest: the base ring node met the ECO 1 bound, see $$log"; echo "0 passed, 1 failed"; exit 1; \
	fi; \
	if grep -q '^PASS words' $$log && grep '^FAIL load: [0-9]* ring cycles less fill, above ' $$log; then \
	  echo "ring-load-selftest: the base ring node missed the ECO 1 bound, as it must"; echo "1 passed, 0 failed"; \
	else \
	  echo "ring-load-selftest: the run failed for another reason, see $$log"; echo "0 passed, 1 failed"; exit 1; \
	fi

# Hand-off views in the shader array
# The check reads the views as they stand and rebuilds none of them.
VIEWS_CHECK_DIR ?= $(CHECK_DIR)/views

.PHONY: check-views check-views-selftest

check-views:
	python3 tests/views/check_views.py --top $(TOP) --views $(VIEW_DIR) --flow $(VIEW_SOURCE) --platform $(PLATFORM_DIR) \
	  --work $(VIEWS_CHECK_DIR)

check-views-selftest:
	FLOW_DIR=$(VIEW_SOURCE) bash tests/views/selftest.sh $(VIEWS_CHECK_DIR)/selftest

# Rebuild the base and ECO 1 to GDS, then sign off both and run the own checks
# Every step runs even when an earlier one fails, and make fails if any did.
# The ECO's configuration reads the patched copy and its synthesis, and the
# reset tests run on the ECO's final netlist.
ECO1_SIGNOFF_DIR = $(if $(filter shader_slice_x4,$(TOP)),build/x4/eco1/signoff,build/eco1/signoff)

.PHONY: eco1-synth

eco1-synth:
	$(MAKE) synth ECO=eco1

# The base's own final netlist also gets the scan shift, in a check folder of
# its own, since the hand-off netlist is the ECO's.
BASE_SCAN_DIR = $(CHECK_DIR)/base_scan

ifneq ($(filter $(DERIVED_LEVELS),$(TOP)),)
signoff: flow
	status=0; \
	$(SIGNOFF) -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)/$(TOP) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k own-checks CHECK_DEF=$(FLOW_DIR)/6_final.def CHECK_CHAINS=$(VIEW_DIR)/scan_chains.txt || status=1; \
	exit $$status
else
signoff: flow eco1-synth
	status=0; \
	$(SIGNOFF) -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)/$(TOP) $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/$(TOP)_eco1.toml -j $(SIGNOFF_CORES) --out $(ECO1_SIGNOFF_DIR)/$(TOP)_eco1 $(SIGNOFF_ARGS) \
	  || status=1; \
	$(MAKE) -k own-checks CHECK_DEF=$(FLOW_DIR)/6_final.def CHECK_CHAINS=$(VIEW_DIR)/scan_chains.txt || status=1; \
	$(MAKE) scan-sim SCAN_NETLIST=$(FLOW_DIR)/6_final.v SCAN_CHAINS=$(FLOW_DIR)/scan_chains.txt \
	  CHECK_DIR=$(BASE_SCAN_DIR) || status=1; \
	$(MAKE) eco-reset-sim eco-reset-sim-selftest ECO=eco1 RESET_SIM_NETLIST=$(ECO1_DIR)/6_final.v || status=1; \
	$(MAKE) core-reset-wave ECO=eco1 || status=1; \
	$(MAKE) core-reset-ports ECO=eco1 || status=1; \
	exit $$status
endif

# ECO 1 layout
# The ECO starts from the level's routed base and writes its own folder. The
# spares' inputs and outputs are reconnected in the base database, the changed
# nets are routed below M5 in a session that holds every other net, and their
# routes are spliced into the edited DEF, which is the ECO's final layout.
INPUTS_eco1   = $(LAYOUT_SETTINGS) eco/eco1/edit.tcl eco/eco1/upper.py eco/eco1/route.tcl eco/eco1/splice.py eco/eco1/final.tcl \
                flow/corners.tcl flow/timing.tcl $(SDC_FILE)
export ECO1_BASE_DIR ECO1_DIR

.PHONY: eco1-layout

eco1-layout: $(ECO1_DIR)/6_final.odb $(ECO1_DIR)/6_final.gds

$(ECO1_DIR)/stamps/eco1.sum: FORCE
	@mkdir -p $(@D)
	@{ echo "$(TOP)"; sha256sum $(INPUTS_eco1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "ECO 1 layout has new inputs"; fi

$(ECO1_DIR)/eco1_edit.def: $(ECO1_BASE_DIR)/6_final.odb $(ECO1_DIR)/stamps/eco1.sum
$(ECO1_DIR)/eco1_anchors.tcl: $(ECO1_DIR)/eco1_edit.def
	python3 eco/eco1/upper.py --base $(ECO1_BASE_DIR)/6_final.def --nets $(ECO1_DIR)/eco1_nets.txt --tcl $@
$(ECO1_DIR)/eco1_route.def: $(ECO1_DIR)/eco1_anchors.tcl

$(ECO1_DIR)/6_final.def: $(ECO1_DIR)/eco1_route.def
	python3 eco/eco1/splice.py --base $(ECO1_DIR)/eco1_edit.def --routed $< --nets $(ECO1_DIR)/eco1_nets.txt \
	  --upper-from $(ECO1_BASE_DIR)/6_final.def --out $@

$(ECO1_DIR)/6_final.odb: $(ECO1_DIR)/6_final.def
$(ECO1_DIR)/6_final.spef $(ECO1_DIR)/6_final.v: $(ECO1_DIR)/6_final.odb ;

# Ring path timing of the base and the ECO, for the ECO's record
.PHONY: eco1-ring-timing

eco1-ring-timing: $(ECO1_DIR)/reports/ring_timing_base.rpt $(ECO1_DIR)/reports/ring_timing_eco1.rpt
	@cat $^ | grep -v '^ *$$' | grep -A4 '^Ring paths'

$(ECO1_DIR)/reports/ring_timing_base.rpt: RING_TIMING_DIR = $(ECO1_BASE_DIR)
$(ECO1_DIR)/reports/ring_timing_base.rpt: $(ECO1_BASE_DIR)/6_final.odb eco/eco1/ring_timing.tcl
$(ECO1_DIR)/reports/ring_timing_eco1.rpt: RING_TIMING_DIR = $(ECO1_DIR)
$(ECO1_DIR)/reports/ring_timing_eco1.rpt: $(ECO1_DIR)/6_final.odb eco/eco1/ring_timing.tcl

$(ECO1_DIR)/6_final.gds: $(ECO1_DIR)/6_final.def flow/gds_merge.py
	$(PYTHON_EXE) flow/gds_merge.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef \
	        $(PLATFORM_DIR)/lef/{fakeregfile_128x64,fakeregfile_64x64,fakeram7_128x64}.lef \
	  --gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_{R,L,SL}_220121a.gds \
	  --allow-empty 'fake.*' --report $(ECO1_DIR)/reports/6_final_gds.rpt --out $@ 2>&1 | tee $(ECO1_DIR)/logs/6_final_gds.log

# Continuous integration, the README's test command
# The steps run in queues side by side under make -j, each into a log of its
# own in CI_DIR. A step records its result and time and never stops make, so
# that every step runs, and the summary at the end fails if any step failed or
# left no result. CI_CORES is what a step may use (THREADS and SIGNOFF_CORES).
.PHONY: signoff-function-x4 signoff-early-x4 ci-steps ci-summary

signoff-function-x4:
	$(MAKE) signoff-function TOP=shader_slice_x4

signoff-early-x4:
	$(MAKE) signoff-early TOP=shader_slice_x4

CI_DIR   ?= build/ci
CI_CORES ?= 3

# Step commands
# The ECO's patched copy is made once, ahead of the steps that read it. They
# take its sum as it stands (--assume-old), because two makes that check it at
# the same moment can remove each other's new sum file. An early sign-off gets
# six cores, so that its six mode and corner sessions run at once, and then
# uses two for most of its time.
CI_ECO1  = ECO=eco1 --assume-old=build/eco1/stamps/source.sum
CI_EARLY = SIGNOFF_CORES=6

CI_COMMAND_unit                     = $(MAKE) test-unit
CI_COMMAND_function                 = $(MAKE) signoff-function
CI_COMMAND_function-x4              = $(MAKE) signoff-function-x4
CI_COMMAND_eco1-source              = $(MAKE) eco-source ECO=eco1
CI_COMMAND_function-eco1            = $(MAKE) signoff-function $(CI_ECO1)
CI_COMMAND_function-x4-eco1         = $(MAKE) signoff-function $(CI_ECO1) TOP=shader_slice_x4
CI_COMMAND_lost-slots               = $(MAKE) lost-slots
CI_COMMAND_lost-slots-selftest      = $(MAKE) lost-slots-selftest
CI_COMMAND_ring-load                = $(MAKE) ring-load
CI_COMMAND_ring-load-selftest       = $(MAKE) ring-load-selftest
CI_COMMAND_place                    = $(MAKE) place
CI_COMMAND_check-place              = $(MAKE) check-place
CI_COMMAND_check-floorplan          = $(MAKE) check-floorplan
CI_COMMAND_check-floorplan-selftest = $(MAKE) check-floorplan-selftest
CI_COMMAND_equiv                    = $(MAKE) equiv
CI_COMMAND_early                    = $(MAKE) signoff-early $(CI_EARLY)
CI_COMMAND_place-x4                 = $(MAKE) place TOP=shader_slice_x4
CI_COMMAND_early-x4                 = $(MAKE) signoff-early-x4 $(CI_EARLY)
CI_COMMAND_synth-eco1               = $(MAKE) synth $(CI_ECO1)
CI_COMMAND_early-eco1               = $(MAKE) signoff-early $(CI_ECO1) $(CI_EARLY)
CI_COMMAND_synth-x4-eco1            = $(MAKE) synth $(CI_ECO1) TOP=shader_slice_x4
CI_COMMAND_early-x4-eco1            = $(MAKE) signoff-early $(CI_ECO1) TOP=shader_slice_x4 $(CI_EARLY)
CI_GRADE = TOP=shader_slice_x4_1ghz
CI_COMMAND_place-grade              = $(MAKE) place $(CI_GRADE)
CI_COMMAND_check-floorplan-grade    = $(MAKE) check-floorplan $(CI_GRADE)
CI_COMMAND_early-grade              = $(MAKE) signoff-early $(CI_GRADE) $(CI_EARLY)
CI_COMMAND_function-grade           = $(MAKE) signoff-function $(CI_GRADE)
CI_COMMAND_lost-slots-grade         = $(MAKE) lost-slots $(CI_GRADE)
CI_COMMAND_booth-proof              = $(MAKE) booth-proof
CI_COMMAND_booth-proof-selftest     = $(MAKE) booth-proof-selftest
CI_COMPACT = TOP=shader_slice_x4_compact
CI_COMMAND_place-compact            = $(MAKE) place $(CI_COMPACT)
CI_COMMAND_check-floorplan-compact  = $(MAKE) check-floorplan $(CI_COMPACT)
CI_COMMAND_check-floorplan-selftest-compact = $(MAKE) check-floorplan-selftest $(CI_COMPACT)
CI_COMMAND_early-compact            = $(MAKE) signoff-early $(CI_COMPACT) $(CI_EARLY)
CI_COMMAND_function-compact         = $(MAKE) signoff-function $(CI_COMPACT)
CI_COMMAND_lost-slots-compact       = $(MAKE) lost-slots $(CI_COMPACT)
CI_COMMAND_core-reset-wave          = $(MAKE) core-reset-wave
CI_COMMAND_core-reset-wave-selftest = $(MAKE) core-reset-wave-selftest
CI_COMMAND_core-reset-wave-x4       = $(MAKE) core-reset-wave TOP=shader_slice_x4
CI_COMMAND_core-reset-wave-eco1     = $(MAKE) core-reset-wave $(CI_ECO1)
CI_COMMAND_core-reset-wave-x4-eco1  = $(MAKE) core-reset-wave $(CI_ECO1) TOP=shader_slice_x4
CI_COMMAND_core-reset-wave-grade    = $(MAKE) core-reset-wave $(CI_GRADE)
CI_COMMAND_core-reset-wave-compact  = $(MAKE) core-reset-wave $(CI_COMPACT)
CI_COMMAND_core-reset-ports          = $(MAKE) core-reset-ports
CI_COMMAND_core-reset-ports-selftest = $(MAKE) core-reset-ports-selftest
CI_COMMAND_core-reset-ports-x4       = $(MAKE) core-reset-ports TOP=shader_slice_x4
CI_COMMAND_core-reset-ports-eco1     = $(MAKE) core-reset-ports $(CI_ECO1)
CI_COMMAND_core-reset-ports-x4-eco1  = $(MAKE) core-reset-ports $(CI_ECO1) TOP=shader_slice_x4
CI_COMMAND_core-reset-ports-grade    = $(MAKE) core-reset-ports $(CI_GRADE)
CI_COMMAND_core-reset-ports-compact  = $(MAKE) core-reset-ports $(CI_COMPACT)

# Queues of steps
# The steps of a queue run one after the other, and the queues side by side,
# one make job each. Five queues at three cores fill the CI machine's 15 cores,
# and they are balanced by the steps' times. The steps that share a flow folder
# stay in one queue, because every make in that folder rewrites its stage sums,
# so the compact's steps have a queue of their own.
CI_QUEUES          = layout-x4 eco1 layout function compact
CI_QUEUE_layout-x4 = place-x4 early-x4 synth-eco1 early-eco1 unit lost-slots-grade
CI_QUEUE_eco1      = eco1-source function-x4-eco1 synth-x4-eco1 early-x4-eco1 lost-slots ring-load ring-load-selftest \
                     place-grade check-floorplan-grade early-grade
CI_QUEUE_layout    = place check-place check-floorplan check-floorplan-selftest equiv early function-eco1 \
                     lost-slots-selftest function
CI_QUEUE_function  = function-grade function-x4 booth-proof booth-proof-selftest core-reset-wave \
                     core-reset-wave-selftest core-reset-wave-x4 core-reset-wave-eco1 core-reset-wave-x4-eco1 \
                     core-reset-wave-grade core-reset-ports core-reset-ports-selftest core-reset-ports-x4 \
                     core-reset-ports-eco1 core-reset-ports-x4-eco1 core-reset-ports-grade
CI_QUEUE_compact   = place-compact check-floorplan-compact check-floorplan-selftest-compact early-compact \
                     function-compact lost-slots-compact core-reset-wave-compact core-reset-ports-compact
CI_STEPS = $(foreach queue,$(CI_QUEUES),$(CI_QUEUE_$(queue)))

# Order the steps of each queue
ci-chain = $(if $(word 2,$1),$(eval ci-step-$(word 2,$1): | ci-step-$(word 1,$1)) \
             $(call ci-chain,$(wordlist 2,$(words $1),$1)))
$(foreach queue,$(CI_QUEUES),$(call ci-chain,$(CI_QUEUE_$(queue))))

# Start the ECO's and the grade's steps after the patched copy, and the ECO's
# synthesis after the base's
# The ECO's synthesis reads the choices of the base's, and would otherwise
# synthesize the base in the folder that the base's steps are using.
$(addprefix ci-step-,$(filter %eco1 %grade %compact,$(CI_STEPS))): | ci-step-eco1-source
ci-step-synth-eco1: | ci-step-place
ci-step-synth-x4-eco1: | ci-step-place-x4

.PHONY: $(addprefix ci-step-,$(CI_STEPS))

ci-steps: $(addprefix ci-step-,$(CI_STEPS))

# Run one step
$(addprefix ci-step-,$(CI_STEPS)): ci-step-%:
	@mkdir -p $(CI_DIR)
	@echo "ci: $* started"
	@start=$$(date +%s); \
	if $(CI_COMMAND_$*) > $(CI_DIR)/$*.log 2>&1; then result=passed; else result=FAILED; fi; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$$result $$seconds" > $(CI_DIR)/$*.result; \
	printf 'ci: %s %s in %d:%02d\n' $* $$result $$((seconds / 60)) $$((seconds % 60))

# List every step with its time, and print the end of each failed step's log
ci-summary:
	@failed=""; \
	echo "ci: step                      result   time"; \
	for step in $(CI_STEPS); do \
	  if [ -r $(CI_DIR)/$$step.result ]; then read -r result seconds < $(CI_DIR)/$$step.result; \
	  else result="NOT RUN"; seconds=0; fi; \
	  printf 'ci: %-25s %-8s %d:%02d\n' $$step "$$result" $$((seconds / 60)) $$((seconds % 60)); \
	  [ "$$result" = passed ] || failed="$$failed $$step"; \
	done; \
	for step in $$failed; do \
	  echo; echo "ci: last lines of $(CI_DIR)/$$step.log"; \
	  tail -n 40 $(CI_DIR)/$$step.log 2>/dev/null || echo "ci: no log"; \
	done; \
	if [ -n "$$failed" ]; then echo; echo "ci: FAIL, failed steps:$$failed"; exit 1; fi; \
	echo "ci: PASS, all $(words $(CI_STEPS)) steps passed"

ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@echo "ci: $(words $(CI_STEPS)) steps in $(words $(CI_QUEUES)) queues side by side, $(CI_CORES) cores each, logs in $(CI_DIR)"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(words $(CI_QUEUES)) ci-steps THREADS=$(CI_CORES) SIGNOFF_CORES=$(CI_CORES) || true; \
	seconds=$$(( $$(date +%s) - start )); \
	printf 'ci: all steps ended after %d:%02d\n' $$((seconds / 60)) $$((seconds % 60))
	@$(MAKE) --no-print-directory ci-summary

# Tool commands and the rules that run them
include tools/tools.mk
