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
	@! grep -E "SDC-002.*(couldn't|can't|cannot|invalid|unknown)" $(LOG_DIR)/1_synth.log || { echo "synth: the constraints did not read"; rm -f $@; exit 1; }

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
# CLOCK_STAGE can name an earlier database of the flow, such as 4_cts.
CLOCK_STAGE ?= 6_final
export CLOCK_STAGE

clock_tree: $(FLOW_DIR)/$(CLOCK_STAGE).odb
	$(PNR) -log $(LOG_DIR)/clock_tree.log flow/clock_tree.tcl

# Show that the clock tree check fails on a gated branch with no buffers, and
# on a tree whose early input captures are fed two levels further up
CLOCK_BREAK_DIR = $(CHECK_DIR)/clock_tree_selftest
CLOCK_EARLY_DIR = $(CHECK_DIR)/clock_tree_selftest_early

clock-tree-selftest: $(FLOW_DIR)/$(CLOCK_STAGE).odb
	@mkdir -p $(CLOCK_BREAK_DIR) $(CLOCK_EARLY_DIR)
	@passed=0; failed=0; \
	echo "clock-tree-selftest: a gated branch stripped of its buffers"; \
	if CLOCK_TREE_BREAK=1 CLOCK_TREE_REPORT_DIR=$(CLOCK_BREAK_DIR) \
	    $(PNR) -log $(CLOCK_BREAK_DIR)/clock_tree.log flow/clock_tree.tcl > /dev/null 2>&1; then \
	  echo "clock-tree-selftest: the check passed, see $(CLOCK_BREAK_DIR)"; failed=$$((failed + 1)); \
	elif grep -E 'lost its buffers|reach registers with no buffer' $(CLOCK_BREAK_DIR)/clock_tree.log && \
	     grep -q '^clock tree: [1-9][0-9]* clock nets reach registers with no buffer' $(CLOCK_BREAK_DIR)/clock_tree.log; then \
	  passed=$$((passed + 1)); \
	else \
	  echo "clock-tree-selftest: failed for another reason, see $(CLOCK_BREAK_DIR)"; failed=$$((failed + 1)); \
	fi; \
	echo "clock-tree-selftest: early input captures fed two levels further up"; \
	if CLOCK_TREE_EARLY=2 CLOCK_TREE_REPORT_DIR=$(CLOCK_EARLY_DIR) \
	    $(PNR) -log $(CLOCK_EARLY_DIR)/clock_tree.log flow/clock_tree.tcl > /dev/null 2>&1; then \
	  echo "clock-tree-selftest: the check passed, see $(CLOCK_EARLY_DIR)"; failed=$$((failed + 1)); \
	elif grep -E 'further up|^clock tree: (skew|capture)' $(CLOCK_EARLY_DIR)/clock_tree.log && \
	     grep -Eq '^clock tree: (skew, all sinks|capture advance) .*, FAIL,' $(CLOCK_EARLY_DIR)/clock_tree.log; then \
	  passed=$$((passed + 1)); \
	else \
	  echo "clock-tree-selftest: failed for another reason, see $(CLOCK_EARLY_DIR)"; failed=$$((failed + 1)); \
	fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Timing models, one corner a session
$(VIEW_DIR)/$(TOP)_%.lib: $(VIEW_SOURCE)/6_final.odb $(VIEW_SOURCE)/6_final.spef $(STAMP_DIR)/views.sum
	FLOW_DIR=$(VIEW_SOURCE) VIEW=$* $(PNR) -log $(LOG_DIR)/views_$*.log flow/views.tcl

# Hold buffers by class
$(REPORT_DIR)/hold_buffers.rpt: $(FLOW_DIR)/6_final.odb flow/hold_buffers.tcl
	$(PNR) -log $(LOG_DIR)/hold_buffers.log flow/hold_buffers.tcl

# Standard-cell area by class
# AREA_DIR can name another final layout of the level, such as ECO 1's, whose
# cells are matched to the level's own synthesized netlist. The database is
# read as it stands, and no stage is built for it.
AREA_DIR ?= $(FLOW_DIR)
AREA_RUN  = FLOW_DIR=$(AREA_DIR) AREA_SYNTH=$(FLOW_DIR)/1_synth.v $(PNR)

.PHONY: area-classes area-classes-selftest

area-classes:
	@test -f $(AREA_DIR)/6_final.odb || { echo "area-classes: no $(AREA_DIR)/6_final.odb"; exit 1; }
	@mkdir -p $(AREA_DIR)/logs $(AREA_DIR)/reports
	$(AREA_RUN) -log $(AREA_DIR)/logs/area_classes.log flow/area_classes.tcl

# Show that the area report refuses a cell that no step of the flow names
AREA_SELFTEST_DIR = $(CHECK_DIR)/area_classes_selftest

area-classes-selftest:
	@test -f $(AREA_DIR)/6_final.odb || { echo "area-classes-selftest: no $(AREA_DIR)/6_final.odb"; exit 1; }
	@mkdir -p $(AREA_SELFTEST_DIR)
	@echo "area-classes-selftest: a buffer of no class in $(AREA_DIR)/6_final.odb"
	@if AREA_CLASSES_BREAK=1 $(AREA_RUN) -log $(AREA_SELFTEST_DIR)/area_classes.log flow/area_classes.tcl > /dev/null 2>&1; then \
	  echo "area-classes-selftest: the report was written, see $(AREA_SELFTEST_DIR)"; echo "0 passed, 1 failed"; exit 1; fi
	@grep -A1 '^area classes: 1 cells in no class' $(AREA_SELFTEST_DIR)/area_classes.log | grep 'stray_buffer' || \
	  { echo "area-classes-selftest: failed for another reason, see $(AREA_SELFTEST_DIR)"; echo "0 passed, 1 failed"; exit 1; }
	@echo "1 passed, 0 failed"

# Stall paths from the ready ports to the clock gates
# STALL_STAGE can name an earlier database with a clock tree, such as 4_cts.
STALL_STAGE ?= 6_final
export STALL_STAGE

stall-paths: $(FLOW_DIR)/$(STALL_STAGE).odb
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	REPORT_DIR=$(REPORT_DIR) $(PNR) -log $(LOG_DIR)/stall_paths.log flow/stall_paths.tcl

stall-paths-selftest: $(FLOW_DIR)/$(STALL_STAGE).odb
	@mkdir -p $(CHECK_DIR)
	PNR="$(PNR)" bash tests/stall/selftest.sh $(CHECK_DIR)/stall_selftest

# Insertion delay of the port groups, one corner a session
$(VIEW_DIR)/$(TOP)_insertion_%.rpt: $(VIEW_SOURCE)/6_final.odb $(VIEW_SOURCE)/6_final.spef $(STAMP_DIR)/views.sum
	FLOW_DIR=$(VIEW_SOURCE) VIEW=$* $(PNR) -log $(LOG_DIR)/port_insertion_$*.log flow/port_insertion.tcl

# Abstract, netlist and constraints
$(VIEW_DIR)/$(TOP).lef $(VIEW_DIR)/$(TOP).v $(VIEW_DIR)/$(TOP).sdc &: $(VIEW_SOURCE)/6_final.odb $(VIEW_SOURCE)/6_final.spef \
                                                       $(STAMP_DIR)/views.sum
	FLOW_DIR=$(VIEW_SOURCE) $(PNR) -log $(LOG_DIR)/views_abstract.log flow/abstract.tcl

# Failing path classes of a placed trial
trial-paths: $(FLOW_DIR)/3_place.odb
	$(PNR) -log $(LOG_DIR)/path_classes.log flow/path_classes.tcl > /dev/null
	python3 flow/path_classes.py $(REPORT_DIR)/3_place_failing_paths.tsv --period $(TRIAL_PERIOD_PS) \
	  | tee $(REPORT_DIR)/3_place_path_classes.txt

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

# Placed netlist
# The scan-stitched netlist of the place stage, for equivalence and the scan
# shift simulation.
$(FLOW_DIR)/3_place.v: $(FLOW_DIR)/3_place.odb flow/write_netlist.tcl
	$(PNR) -log $(LOG_DIR)/3_place_netlist.log flow/write_netlist.tcl

# Final netlist of the level's own layout
$(FLOW_DIR)/6_final.v: $(FLOW_DIR)/6_final.odb flow/write_netlist.tcl
	NETLIST_STAGE=6_final $(PNR) -log $(LOG_DIR)/6_final_netlist.log flow/write_netlist.tcl

# Equivalence of the placed netlist with the RTL
# The checker refuses paths through a link and inputs in its working folder,
# so it runs in the real flow folder, with the reference and the netlist in
# equiv/ and the hints of synthesis (its stages and the gated registers) in
# hints/. The scan outputs are taken off both sides, and scan_en is held low.
# The clock gates, inferred and instantiated, are proved as enables.
EQUIV_NETLIST ?= $(FLOW_DIR)/3_place.v
EQUIV_DIR      = $(FLOW_DIR)/equiv
EQUIV_LIB_DIR  = $(PLATFORM_DIR)/lib/NLDM
EQUIV_LIBS     = $(foreach vt,L R SL,$(foreach name,AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                   OA_$(vt)VT_SS_nldm_211120.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib,\
                   $(EQUIV_LIB_DIR)/asap7sc7p5t_$(name))) \
                 $(foreach memory,fakeregfile_128x64 fakeregfile_64x64 fakeram7_128x64,$(EQUIV_LIB_DIR)/$(memory).lib)

.PHONY: equiv equiv-selftest xcheck xcheck-selftest scan-sim scan-sim-selftest

$(EQUIV_DIR)/reference.v: $(RTL_LIST)
	@mkdir -p $(@D)
	$(SYNTH) ref --top $(TOP) -G LANES=$(LANES) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --threads $(THREADS) --findings $(EQUIV_DIR)/reference.findings -o $@ $(RTL_FILES)

$(EQUIV_DIR)/netlist.v: $(EQUIV_NETLIST)
	@mkdir -p $(@D)
	sed -e '/^    scan_out,$$/d' -e 's/^ output \[7:0\] scan_out;$$/ wire [7:0] scan_out;/' $< > $@
	@grep -q '^ wire \[7:0\] scan_out;$$' $@ || { echo "equiv: scan_out not found in $<"; rm $@; exit 1; }

$(EQUIV_DIR)/job.yaml: tools/equiv.yaml FORCE
	@mkdir -p $(@D)
	@test -f $(FLOW_DIR)/hints/hints.lec || { echo "equiv: no hints of synthesis in $(FLOW_DIR)/hints, synthesize again"; exit 1; }
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@THREADS@|$(THREADS)|' \
	  -e "s|@LIBERTY@|$$(printf "'%s', " $(EQUIV_LIBS) | sed 's/, $$//')|" $< > $@

equiv: $(EQUIV_DIR)/reference.v $(EQUIV_DIR)/netlist.v $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(FLOW_DIR)) && time $(EQUIV) --config equiv/job.yaml 2>&1 | grep -v 'search is at work' | tee equiv/run.log

# Show that equivalence fails on a netlist with one port buffer made an inverter
equiv-selftest: $(EQUIV_DIR)/reference.v $(EQUIV_DIR)/netlist.v $(EQUIV_DIR)/job.yaml
	@mkdir -p $(EQUIV_DIR)/bad
	sed '0,/^ BUFx[0-9a-z]*_ASAP7_75t_[LR] \(output[0-9]*\) /s//  INVx2_ASAP7_75t_R \1 /' $(EQUIV_DIR)/netlist.v \
	  > $(EQUIV_DIR)/bad/netlist.v
	@! cmp -s $(EQUIV_DIR)/netlist.v $(EQUIV_DIR)/bad/netlist.v || { echo "equiv-selftest: no port buffer to change"; exit 1; }
	sed -e 's|equiv/netlist.v|equiv/bad/netlist.v|' -e 's|equiv/report.json|equiv/bad/report.json|' \
	  -e 's|equiv/eqcheck.log|equiv/bad/eqcheck.log|' $(EQUIV_DIR)/job.yaml > $(EQUIV_DIR)/bad/job.yaml
	cd $$(realpath $(FLOW_DIR)) && { $(EQUIV) --config equiv/bad/job.yaml > equiv/bad/run.log 2>&1 && echo 0 || echo $$?; } > equiv/bad/exit
	@grep 'Verdict' $(EQUIV_DIR)/bad/run.log | sed 's/.*Verdict/equiv-selftest: verdict/'
	@if [ "$$(cat $(EQUIV_DIR)/bad/exit)" = 1 ]; then echo "1 passed, 0 failed"; \
	  else echo "equiv-selftest: exit $$(cat $(EQUIV_DIR)/bad/exit), expected 1"; echo "0 passed, 1 failed"; exit 1; fi

# Cell models for netlist simulation
# The kit has models of its RVT cells only. The LVT and SLVT cells have the
# same functions, so their models are the RVT ones renamed.
KIT_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
KIT_MODELS    = $(wildcard $(KIT_MODEL_DIR)/asap7sc7p5t_*.v)
VT_MODELS     = $(foreach vt,L SL,$(patsubst $(KIT_MODEL_DIR)/%.v,$(CHECK_DIR)/cells/%_$(vt).v,$(KIT_MODELS)))
CELL_MODELS   = $(addprefix -v ,$(KIT_MODELS) $(KIT_MODEL_DIR)/empty.v $(VT_MODELS)) -nospecify

$(CHECK_DIR)/cells/%_L.v: $(KIT_MODEL_DIR)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(CHECK_DIR)/cells/%_SL.v: $(KIT_MODEL_DIR)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# Four-state check of the control outputs
# The sign-off bench drives the resets and a workload, and the monitor is
# bound into the slice, so that one bench serves the RTL and a netlist. The
# clock gate model of the bench takes the place of the kit's.
SIM_THREADS    ?= 4
MACRO_MODELS    = $(wildcard rtl/macros/*.v)
TB_DIR         ?= tb
BENCH_PERIOD_NS = 1.25
ifeq ($(TOP),shader_slice_x4)
BENCH_TOP       = shader_slice_x4_tb
BENCH_FILES     = $(wildcard tb/cells/*.v) tb/ready_pattern.sv tb/texture_responder.sv -I tb/x4 \
                  $(TB_DIR)/x4/shader_slice_x4_tb.sv
else ifneq ($(filter $(DERIVED_LEVELS),$(TOP)),)
BENCH_TOP       = $(TOP)_tb
BENCH_FILES     = $(wildcard tb/cells/*.v) tb/ready_pattern.sv tb/texture_responder.sv -I tb/x4 $(LEVEL_BENCH)
ifeq ($(TOP),shader_slice_x4_1ghz)
BENCH_PERIOD_NS = 1.0
endif
else
BENCH_TOP       = shader_slice_tb
BENCH_FILES     = $(wildcard tb/cells/*.v) tb/ready_pattern.sv tb/texture_responder.sv $(TB_DIR)/shader_slice_tb.sv
endif
XCHECK_NETLIST ?= $(FLOW_DIR)/1_synth.v
XCHECK_RUN      = $(SIM) --top $(BENCH_TOP) --threads $(SIM_THREADS) +test=workload +period_ns=$(BENCH_PERIOD_NS) -DSLICE_TOP=$(TOP) \
                  $(MACRO_MODELS) $(BENCH_FILES) tests/xcheck/xcheck_monitor.sv tests/xcheck/xcheck_bind.sv

xcheck: $(XCHECK_NETLIST) $(VT_MODELS)
	@mkdir -p $(CHECK_DIR)
	@echo "xcheck: RTL"
	$(XCHECK_RUN) $(RTL_FILES) 2>&1 | tee $(CHECK_DIR)/xcheck_rtl.log
	@echo "xcheck: $(XCHECK_NETLIST)"
	$(XCHECK_RUN) $(XCHECK_NETLIST) $(CELL_MODELS) 2>&1 | tee $(CHECK_DIR)/xcheck_netlist.log

# Show that the monitor fails on an unknown input
xcheck-selftest:
	@mkdir -p $(CHECK_DIR)
	@echo "xcheck-selftest: RTL with ring_in_valid left unknown"
	@if $(XCHECK_RUN) -DXCHECK_UNKNOWN_INPUT $(RTL_FILES) > $(CHECK_DIR)/xcheck_selftest.log 2>&1; then \
	  echo "xcheck-selftest: the monitor passed, see $(CHECK_DIR)/xcheck_selftest.log"; echo "0 passed, 1 failed"; exit 1; fi
	@grep '^FAIL  ring_out_valid: unknown' $(CHECK_DIR)/xcheck_selftest.log
	@echo "1 passed, 0 failed"

# Rate at fixed texture latencies
# The workload runs with every texel held to one latency, on the level and on
# the two-lane slice whose slot the compact takes. Each run keeps its log and
# exit status, and the reader judges both.
SLOT_RATE_DIR       ?= $(CHECK_DIR)/slot_rate
SLOT_RATE_LATENCIES ?= 32 48 64 80 96 108 128 144 160 180 200 236
SLOT_RATE_SEEDS     ?= 1 2 3 4
SLOT_RATE_THREADS   ?= 2
SLOT_RATE_RUN        = timeout 300 $(SIM) --threads $(SLOT_RATE_THREADS) --seed 1 +test=workload $(MACRO_MODELS) \
                       tests/x4_compact/slot_latency.sv
SLOT_RATE_shader_slice = --top shader_slice_tb -DBENCH_TOP=shader_slice_tb +period_ns=1.25 $(wildcard tb/cells/*.v) \
                         tb/ready_pattern.sv tb/texture_responder.sv tb/shader_slice_tb.sv \
                         $(sort $(filter-out rtl/shader_slice_x4.sv,$(wildcard rtl/*.sv)))
SLOT_RATE_$(TOP)      ?= --top $(BENCH_TOP) -DBENCH_TOP=$(BENCH_TOP) +period_ns=$(BENCH_PERIOD_NS) $(BENCH_FILES) $(RTL_FILES)
SLOT_RATE_LEVELS       = shader_slice:2 $(if $(filter shader_slice,$(TOP)),,$(TOP):$(LANES))

.PHONY: slot-rate slot-rate-selftest

slot-rate: $(LEVEL_BENCH)
	@for level in $(SLOT_RATE_LEVELS); do \
	  name=$${level%:*}; mkdir -p $(SLOT_RATE_DIR)/$$name; \
	  for latency in $(SLOT_RATE_LATENCIES); do \
	    echo "slot-rate: $$name, texels after $$latency cycles, seeds $(SLOT_RATE_SEEDS)"; \
	    for seed in $(SLOT_RATE_SEEDS); do \
	      log=$(SLOT_RATE_DIR)/$$name/latency$${latency}_seed$$seed.log; \
	      if [ $$name = shader_slice ]; then sources="$(SLOT_RATE_shader_slice)"; else sources="$(SLOT_RATE_$(TOP))"; fi; \
	      $(SLOT_RATE_RUN) $$sources +seed=$$seed +slot_latency=$$latency > $$log 2>&1 \
	        && echo 0 > $${log%.log}.exit || echo $$? > $${log%.log}.exit; \
	    done; \
	  done; \
	done
	python3 tests/x4_compact/slot_rate.py table $(SLOT_RATE_DIR) $(addprefix --level ,$(SLOT_RATE_LEVELS)) \
	  --latencies $(SLOT_RATE_LATENCIES) --seeds $(SLOT_RATE_SEEDS) | tee $(SLOT_RATE_DIR)/slot_rate.txt

# Show the reader refusing runs that did not complete or print no figure,
# among them a real run of the level with no latency given
slot-rate-selftest: $(LEVEL_BENCH)
	@mkdir -p $(SLOT_RATE_DIR)/selftest
	@echo "slot-rate-selftest: $(TOP) with no latency given"
	$(SLOT_RATE_RUN) $(SLOT_RATE_$(TOP)) +seed=1 > $(SLOT_RATE_DIR)/selftest/no_latency.log 2>&1 \
	  && echo 0 > $(SLOT_RATE_DIR)/selftest/no_latency.exit || echo $$? > $(SLOT_RATE_DIR)/selftest/no_latency.exit
	python3 tests/x4_compact/slot_rate.py selftest $(SLOT_RATE_DIR)/selftest $(SLOT_RATE_DIR)/selftest/no_latency.log

# Reset tests of an ECO
# The patched bench's core_reset and ring_reset runs reset each domain alone
# in mid-traffic and put a ring write into the first ring cycle after each
# reset. They run on the patched RTL and on a netlist of the ECO, the
# synthesized one unless RESET_SIM_NETLIST names another. The bench holds
# scan_en low.
RESET_SIM_NETLIST ?= $(FLOW_DIR)/1_synth.v
RESET_SIM_TESTS   ?= core_reset ring_reset
RESET_SIM_DIR      = $(CHECK_DIR)/reset_sim
RESET_SIM_RUN      = $(SIM) --top $(BENCH_TOP) --threads $(SIM_THREADS) +period_ns=1.25 $(MACRO_MODELS) $(BENCH_FILES)

.PHONY: eco-reset-sim eco-reset-sim-selftest

eco-reset-sim: $(RTL_FILES) $(RESET_SIM_NETLIST) $(VT_MODELS)
	@test -n "$(ECO)" || { echo "eco-reset-sim: name the ECO, such as ECO=eco1"; exit 1; }
	@mkdir -p $(RESET_SIM_DIR)
	@passed=0; failed=0; \
	for design in rtl netlist; do \
	  sources="$(RTL_FILES)"; name="the patched RTL"; \
	  if [ $$design = netlist ]; then sources="$(RESET_SIM_NETLIST) $(CELL_MODELS)"; name=$(RESET_SIM_NETLIST); fi; \
	  for test in $(RESET_SIM_TESTS); do \
	    log=$(RESET_SIM_DIR)/$${test}_$$design.log; \
	    echo "eco-reset-sim: $$test on $$name"; \
	    if $(RESET_SIM_RUN) +test=$$test $$sources > $$log 2>&1 && grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then \
	      grep -h -e 'first ring cycle after' -e '^ring:' $$log | sed 's/^/  /'; \
	      passed=$$((passed + 1)); \
	    else \
	      echo "eco-reset-sim: FAIL $$test on $$name, see $$log"; \
	      grep -m 3 -iE 'error|fail' $$log | cut -c 1-200 | sed 's/^/  /'; \
	      failed=$$((failed + 1)); \
	    fi; \
	  done; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Show that the reset tests fail on a netlist whose ring_in_valid reaches its
# loads inverted, as a ring bypass without its inverter would leave it
RESET_SIM_BROKEN = $(RESET_SIM_DIR)/selftest/netlist.v

eco-reset-sim-selftest: $(RTL_FILES) $(RESET_SIM_NETLIST) $(VT_MODELS)
	@test -n "$(ECO)" || { echo "eco-reset-sim-selftest: name the ECO, such as ECO=eco1"; exit 1; }
	@mkdir -p $(RESET_SIM_DIR)/selftest
	sed -E -e 's/(\.[A-Za-z0-9_]+)\(ring_in_valid\)/\1(ring_in_valid_inverted)/g' \
	  -e 's/^(\s*input ring_in_valid;)$$/\1\n  wire ring_in_valid_inverted;/' \
	  -e 's/^endmodule$$/  INVx1_ASAP7_75t_R selftest_inverter (.Y(ring_in_valid_inverted), .A(ring_in_valid));\nendmodule/' \
	  $(RESET_SIM_NETLIST) > $(RESET_SIM_BROKEN)
	@test "$$(grep -c 'ring_in_valid_inverted' $(RESET_SIM_BROKEN))" -ge 3 || \
	  { echo "eco-reset-sim-selftest: no load of ring_in_valid found in $(RESET_SIM_NETLIST)"; exit 1; }
	@echo "eco-reset-sim-selftest: ring_reset on $(RESET_SIM_BROKEN)"
	@if $(RESET_SIM_RUN) +test=ring_reset $(RESET_SIM_BROKEN) $(CELL_MODELS) > $(RESET_SIM_DIR)/selftest/ring_reset.log 2>&1; then \
	  echo "eco-reset-sim-selftest: the run passed, see $(RESET_SIM_DIR)/selftest/ring_reset.log"; echo "0 passed, 1 failed"; exit 1; fi
	@grep -m 1 -E 'ring_out|ring flit' $(RESET_SIM_DIR)/selftest/ring_reset.log || \
	  { echo "eco-reset-sim-selftest: failed for another reason, see $(RESET_SIM_DIR)/selftest/ring_reset.log"; \
	    echo "0 passed, 1 failed"; exit 1; }
	@echo "1 passed, 0 failed"

# Power split by group, idle and on the workload
# The idle bench runs the hand-off netlist after reset with both clocks
# running and no attributes, and dumps a VCD of the slice. The layout tool
# reports the power of the final layout at TT on that VCD, and the reader
# checks the report and prints the split. power-split-workload prints the
# sign-off command's own split from its report.json, for the workload.
POWER_DIR      ?= $(CHECK_DIR)/power
POWER_NETLIST  ?= $(VIEW_DIR)/$(TOP).v
POWER_SIGNOFF  ?= $(SIGNOFF_DIR)/$(TOP)/report.json
POWER_SETTINGS  = POWER_ODB=$(FLOW_DIR)/6_final.odb POWER_SPEF=$(FLOW_DIR)/6_final.spef POWER_SCOPE=idle_tb/dut
IDLE_RUN        = $(SIM) --top idle_tb --threads $(SIM_THREADS) $(MACRO_MODELS) $(wildcard tb/cells/*.v) \
                  tests/power/idle_tb.sv $(POWER_NETLIST) $(CELL_MODELS)

.PHONY: power-idle power-idle-selftest power-split-workload

$(POWER_DIR)/idle.vcd: $(POWER_NETLIST) tests/power/idle_tb.sv $(VT_MODELS)
	@mkdir -p $(@D)
	$(IDLE_RUN) +vcd=$@ 2>&1 | tee $(POWER_DIR)/idle_sim.log
	@grep -q '^IDLE PASS' $(POWER_DIR)/idle_sim.log || { echo "power-idle: the idle bench failed"; rm -f $@; exit 1; }

$(POWER_DIR)/idle_power.rpt: $(POWER_DIR)/idle.vcd $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef flow/power_split.tcl
	$(POWER_SETTINGS) POWER_VCD=$< POWER_OUT=$@ $(PNR) -log $(POWER_DIR)/idle_power.log flow/power_split.tcl > /dev/null

power-idle: $(POWER_DIR)/idle_power.rpt
	python3 tests/power/power_split.py report $< --limits signoff/$(TOP).limits.toml \
	  --title "Idle after reset, layout $(FLOW_DIR)/6_final.odb" | tee $(POWER_DIR)/idle_split.txt

# Show the check failing on an unparsed line, a missing group and a VCD that
# annotates too few pins
power-idle-selftest: $(POWER_DIR)/idle_power.rpt
	$(POWER_SETTINGS) PNR="$(PNR)" bash tests/power/selftest.sh $(POWER_DIR)/selftest $< $(POWER_DIR)/idle.vcd

power-split-workload:
	@mkdir -p $(POWER_DIR)
	python3 tests/power/power_split.py signoff $(POWER_SIGNOFF) --title "Workload, $(POWER_SIGNOFF)" \
	  | tee $(POWER_DIR)/workload_split.txt

# Scan shift simulation of the hand-off netlist
# The chains are reordered after the clock tree, so the netlist and chain file
# handed off are the ones simulated.
SCAN_NETLIST ?= $(VIEW_DIR)/$(TOP).v
SCAN_CHAINS  ?= $(VIEW_DIR)/scan_chains.txt
SCAN_RUN = $(SIM) --top scan_shift_tb --threads $(SIM_THREADS) -DSLICE_TOP=$(TOP) $(MACRO_MODELS) $(wildcard tb/cells/*.v) \
           tests/scan/scan_shift_tb.sv $(SCAN_NETLIST) $(CELL_MODELS)

scan-sim: $(SCAN_NETLIST) $(SCAN_CHAINS) $(VT_MODELS)
	@mkdir -p $(CHECK_DIR)
	$(SCAN_RUN) +chains=$(SCAN_CHAINS) 2>&1 | tee $(CHECK_DIR)/scan_sim.log

# Show that the shift fails where the chain report is one flop short
scan-sim-selftest: $(SCAN_NETLIST) $(SCAN_CHAINS) $(VT_MODELS)
	@mkdir -p $(CHECK_DIR)
	{ grep -v '^3 ' $(SCAN_CHAINS); grep '^3 ' $(SCAN_CHAINS) | sed '$$d'; } \
	  > $(CHECK_DIR)/scan_chains_short.txt
	@if $(SCAN_RUN) +chains=$(CHECK_DIR)/scan_chains_short.txt > $(CHECK_DIR)/scan_sim_selftest.log 2>&1; then \
	  echo "scan-sim-selftest: the shift passed, see $(CHECK_DIR)/scan_sim_selftest.log"; echo "0 passed, 1 failed"; exit 1; fi
	@grep '^FAIL  chain 3 on clk' $(CHECK_DIR)/scan_sim_selftest.log
	@echo "1 passed, 0 failed"

# Program load over 32 ring stages
# A run keeps its log and the exit status of the simulation, and the Makefile
# judges both, so that the self-test can expect a failing run.
RING_LOAD_RUN = $(SIM) --top ring_load_tb --threads 2 --seed 1 -G MASTER_STAGES=$(RING_MASTER_STAGES)

$(RING_LOAD_DIR)/%/sim.log: FORCE
	@mkdir -p $(@D)
	@echo "ring-load: $* run, ring node $(RING_LOAD_NODE_$*), bound for $(RING_LOAD_REGISTERS_$*) ring registers"
	{ $(RING_LOAD_RUN) $(RING_LOAD_SOURCES) $(RING_LOAD_NODE_$*) +ring_registers=$(RING_LOAD_REGISTERS_$*) 2>&1 \
	    && echo 0 > $(@D)/exit || echo $$? > $(@D)/exit; } | tee $@

# ECO 1 layout: netlist edit, routing of the changed nets, final database
$(ECO1_DIR)/eco1_edit.def:
	@mkdir -p $(ECO1_DIR)/logs $(ECO1_DIR)/reports
	ECO_DIR=$(ECO1_DIR) BASE_FLOW_DIR=$(ECO1_BASE_DIR) $(PNR) -log $(ECO1_DIR)/logs/eco1_edit.log eco/eco1/edit.tcl

$(ECO1_DIR)/eco1_route.def:
	ECO_DIR=$(ECO1_DIR) $(PNR) -log $(ECO1_DIR)/logs/eco1_route.log eco/eco1/route.tcl

$(ECO1_DIR)/6_final.odb:
	ECO_DIR=$(ECO1_DIR) $(PNR) -log $(ECO1_DIR)/logs/6_final.log eco/eco1/final.tcl

$(ECO1_DIR)/reports/ring_timing_%.rpt:
	@mkdir -p $(@D)
	RING_TIMING_DIR=$(RING_TIMING_DIR) RING_TIMING_REPORT=$@ $(PNR) -log $(ECO1_DIR)/logs/ring_timing_$*.log eco/eco1/ring_timing.tcl > /dev/null
