# Shader slice abstract, netlist and constraints

source flow/settings.tcl
set_thread_count $threads
set view_dir $::env(VIEW_DIR)
set top      $::env(TOP)
file mkdir $view_dir

# Read the final layout at SS
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $flow_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $flow_dir/6_final.spef

# Block M1 to M7 over the die
# The array routes its signals in the channels between the copies, and only
# its M8 and M9 supply mesh crosses a copy, so the abstract gives these
# layers as one obstruction each. The obstructions stay in this session.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] \
    [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}

# Write the abstract
write_abstract_lef $view_dir/$top.lef

# Write the scan-inserted netlist
# Taps, fill and decap cells have no function and stay out.
write_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} $view_dir/$top.v

# Write the constraints
# The port budgets are written against the register that the project
# constraints chose as the mean clock arrival of this layout.
write_sdc $view_dir/$top.sdc
puts "views: $view_dir/$top.lef, $top.v and $top.sdc"
