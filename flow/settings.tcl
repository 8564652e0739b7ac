# Layout settings

# Platform
set platform_dir $::env(PLATFORM_DIR)
set flow_dir     $::env(FLOW_DIR)
set report_dir   $flow_dir/reports
set sdc_file     $::env(SDC_FILE)
set threads      $::env(THREADS)

set tech_lef   $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs  {}
foreach vt {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set memories   {fakeregfile_128x64 fakeregfile_64x64 fakeram7_128x64}
set macro_lefs {}
foreach memory $memories {
  lappend macro_lefs $platform_dir/lef/$memory.lef
}

# Slow corner libraries
# SLVT is read so that the routed ECO can free it for a setup miss, and stays
# barred everywhere else.
set slow_libs {}
foreach vt {L R SL} {
  foreach name [list AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
                     OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
                     SEQ_${vt}VT_SS_nldm_220123.lib] {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_$name
  }
}
foreach memory $memories {
  lappend slow_libs $platform_dir/lib/NLDM/$memory.lib
}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* *_ASAP7_75t_SL}
set slvt_cells     {*_ASAP7_75t_SL}

# Fast corner libraries
# The memories have one view, which serves both corners.
set fast_libs {}
foreach vt {L R SL} {
  foreach name [list AO_${vt}VT_FF_nldm_211120.lib.gz INVBUF_${vt}VT_FF_nldm_220122.lib.gz \
                     OA_${vt}VT_FF_nldm_211120.lib.gz SIMPLE_${vt}VT_FF_nldm_211120.lib.gz \
                     SEQ_${vt}VT_FF_nldm_220123.lib] {
    lappend fast_libs $platform_dir/lib/NLDM/asap7sc7p5t_$name
  }
}
foreach memory $memories {
  lappend fast_libs $platform_dir/lib/NLDM/$memory.lib
}
set rc_rules $platform_dir/rcx_patterns.rules

# Scan twins
# SDFH and SDFL have only QN, like the flip-flops that synthesis maps to, so a
# swap keeps the function.
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3
                DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}

proc scan_twin {master_name} {
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> cell suffix]} {
    return ""
  }
  if {![dict exists $::scan_twins $cell]} {
    return ""
  }
  return [dict get $::scan_twins $cell]$suffix
}

# Floorplan
# The outline was fixed at the RTL freeze, from the synthesized cells at 54%
# utilization of a 3:2 core, and no longer follows the netlist.
set site             asap7sc7p5t
set die_width        186.57
set die_height       125.82
set core_margin      2.16
set tap_cell         TAPCELL_ASAP7_75t_R
set tap_distance     25
set macro_halo       1.08
set macro_spacing    0.05
set bank_channel     17.28
set bank_master      fakeregfile_128x64
set staging_master   fakeregfile_64x64
set program_master   fakeram7_128x64
set north_macro_gap  20.0
set mesh_pitch       10.8

# North memories
# The texture request wires run from the request queue, east of the staging
# memory, to pins over it and west of it. With the memory at the core edge
# they passed through the 2.16 um margin and over the memory on M6, where
# global routing overflowed (118 tracks at two lanes, 85 at four). A channel
# above the staging memory and the program store carries them. It must hold an
# M8 strap of each net, or the grid generator fills it over the memories with
# straps of its own off the mesh tracks, which the array's M8 mesh would
# short. At two lanes, with a strap of each net every 10.8 um, that takes one
# mesh pitch (40 rows).
set north_macro_channel 10.8

# Power grid stacks
# The stacks from the M5 straps up to the mesh take M6 tracks with their
# landings. Over the banks M6 is the only horizontal signal layer, and
# eight-row stacks took a third of it there. Stacks of four rows leave M6 its
# tracks and still carry the current with little drop.
set stack_rows 4

# Pins
# The M4 and M5 tracks share an offset and pitch, which both the ports and
# the memories' pins are aligned to.
set pin_layer_vertical   M5
set pin_layer_horizontal M4
set pin_tracks           {0.012 0.048}

# Routing layers
set signal_layers M2-M7
set clock_layers  M5-M7

# Scan
set core_chains      7
set scan_band_height 1.08
set sync_first_stage {*.first_stage*}

# Placement
# A level can take the buffers of chosen output ports to their pins, those
# farther away than the reach in um.
set place_density         0.62
set place_buffers_at_pins {}
set place_buffer_reach    10

# Spare cells
# An island of 19 cells stands on each point of a grid over the core, beside
# the ring node and in each lane, about 1% of the standard cells. On a grid of
# 6 x 4 the farthest logic cell is about 21 um from an island, inside the
# 30 um that a late change may reach.
set spare_columns 6
set spare_rows    4
set spare_cells   {INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R INVx4_ASAP7_75t_R INVx4_ASAP7_75t_R BUFx2_ASAP7_75t_R
                   BUFx4_ASAP7_75t_R NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
                   AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R HB1xp67_ASAP7_75t_R
                   HB4xp67_ASAP7_75t_R SDFHx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R}
set spare_reach   30

# Clock tree
# The insertion delay target is 350 ps and the skew target 80 ps at SS. The
# tree builder's bound holds back part of the skew for routing and the OCV
# derate: with the clock gates, a bound of 50 ps gave 81 ps at sign-off.
set clock_root_buffer   BUFx12_ASAP7_75t_L
set clock_buffers       {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_max_skew      25
set memory_clock_buffer BUFx12_ASAP7_75t_L
# Each memory clock buffer is fed from the net this many levels above the
# nearest register leaf
set memory_clock_levels 2
set gate_leaf_buffer    BUFx6f_ASAP7_75t_L
set gate_clone_spread   60
set gate_clone_least    16
set gate_leaves_before_tree 0
set clock_max_latency   350

# No delay cells between the clk pin and the root of the tree
set clock_root_delay    {}

# Skew limits of the clock tree check
# The 80 ps hold over every register and memory clock pin, the input captures
# clocked early on purpose among them, and over the balanced sinks alone. The
# captures' advance on the earliest balanced sink is only reported here.
set clock_skew_limit            80
set clock_balanced_skew_limit   80
set clock_capture_advance_limit {}

# Port registers
# Input captures later than 4 ps before the mean arrival that the port budgets
# count from get a leaf buffer of their own, fed one level up, beside their
# own leaf, so that they arrive with the balanced sinks. Its size follows the
# count of registers. Fed two levels up, as in releases 1.0 to 2.0, they led
# the earliest balanced sink by 28 ps once the spares and the north channel
# came in, and the skew over all sinks read 96 ps against 80. The port hold
# that they lose is padded with RVT delay cells in front of the captures,
# which give about twice the delay of a BUFx2 for their area. A capture is
# padded only while its setup slack at SS stays above the setup margin by the
# room given.
set port_capture_margin  4
set port_clock_levels    1
set port_clock_buffers   {8 BUFx4_ASAP7_75t_L 16 BUFx6f_ASAP7_75t_L 32 BUFx8_ASAP7_75t_L 64 BUFx12_ASAP7_75t_L}
set port_hold_cells      {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set port_hold_depth      2
set port_hold_setup_room 80

# Timing repair
# Setup is repaired up to 55 ps at SS, on the few failing paths alone, to
# leave sign-off 50 ps. Hold is repaired to 8 ps everywhere, and the routed
# ECO repairs every check that routing left under it. Port paths are held to
# 8 ps more, since an array's flat timing reads them worse than the slice
# alone.
set setup_margin    55
set hold_margin     8
set port_hold_extra 8
set slvt_limit      0.25
set repair_slvt     0

# Routed ECO
# The ECO mends only setup misses, since each change reroutes nets.
set eco_hold_floor   8
set eco_setup_margin 0

# Routing
set route_adjustment    0.25

# M6 carries no cell pins, so it keeps a smaller reserve for detailed routing
# than the layers with pin access. With the channel and the short stacks the
# two-lane slice's first global route still ran 22 tracks over, 16 of them on
# M6 over the scalar unit south of the north memories, 5 on M2 in the bank
# channels and at the staging memory's pin edge. A reserve of 10% on M6 and
# 20% on M2 leaves none.
set route_layer_adjustments {M6 0.10 M2 0.20}
set pin_keepout_inward  0.05
set pin_keepout_outward 0.02
set route_iterations    100

# Fill
# The filler follows the threshold voltage of its neighbors, so every flavor
# in use needs its own set.
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# Two-lane slice
# Its own settings override the ones above.
if {$::env(TOP) eq "shader_slice"} {
  source flow/settings_two_lane.tcl
}

# Four-lane derivative, its 1 GHz grade and the compact
# Their own settings override the ones above, and those of the grade and the
# compact the four-lane slice's.
if {$::env(TOP) in {shader_slice_x4 shader_slice_x4_1ghz shader_slice_x4_compact}} {
  source flow/settings_x4.tcl
}
if {$::env(TOP) eq "shader_slice_x4_1ghz"} {
  source flow/settings_x4_1ghz.tcl
}
if {$::env(TOP) eq "shader_slice_x4_compact"} {
  source flow/settings_x4_compact.tcl
}
