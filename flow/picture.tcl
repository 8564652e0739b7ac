# Layout picture

source flow/settings.tcl

# Read the routed layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $flow_dir/6_final.def

# Draw the layout
# The M8 and M9 mesh is hidden, because it would cover the routing below.
set hidden {}
foreach layer {M8 M9 V7 V8} {
  lappend hidden -display_option [list "Layers/$layer" false]
}
save_image -width 1600 {*}$hidden $flow_dir/layout.png
puts "picture: $flow_dir/layout.png"

# Draw the small copy for the README
save_image -width 640 {*}$hidden $flow_dir/layout_small.png
puts "picture: $flow_dir/layout_small.png"
