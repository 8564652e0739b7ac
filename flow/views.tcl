# Shader slice hand-off views

source flow/settings.tcl
set_thread_count $threads
set view     $::env(VIEW)
set view_dir $::env(VIEW_DIR)
set top      $::env(TOP)
file mkdir $view_dir

# Read one corner
# A timing model is written from one corner a session, because with both
# loaded the fast model takes the slow clock-to-output. The TT model reads
# the kit's TT files in place of the SS ones, and the memories keep their one
# view.
switch $view {
  ss      {set libs $slow_libs}
  tt      {set libs [string map {_SS_ _TT_} $slow_libs]}
  ff      {set libs $fast_libs}
  default {error "views: VIEW is ss, tt or ff, not '$view'"}
}
foreach lib $libs {
  read_liberty $lib
}
read_db $flow_dir/6_final.odb
set ::clock_tree_built 1

# Read the constraints without the input drivers
# The model would otherwise count the slow driving cell on every input,
# the clock port included, into its arcs. The wrapper sources the project
# constraints with set_driving_cell made a no-op.
set wrapper $view_dir/views_$view.sdc
set file [open $wrapper w]
puts $file "# Constraints for the timing views, without input drivers"
puts $file "rename set_driving_cell views_set_driving_cell"
puts $file "proc set_driving_cell {args} {}"
puts $file "source $sdc_file"
puts $file "rename set_driving_cell {}"
puts $file "rename views_set_driving_cell set_driving_cell"
close $file
read_sdc $wrapper
read_spef $flow_dir/6_final.spef

# Write the timing model
write_timing_model -library_name ${top}_$view $view_dir/${top}_$view.lib
puts "views: $view_dir/${top}_$view.lib"
