# Layout picture

source flow/settings.tcl

# Read the placed layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $flow_dir/3_place.def

# Draw the placement
# The upper routing layers are hidden, because the M5 straps and the M8 and M9
# mesh would cover the cells.
set hidden {}
foreach layer {M5 M6 M7 M8 M9 V4 V5 V6 V7 V8} {
  lappend hidden -display_option [list "Layers/$layer" false]
}
save_image -width 1600 {*}$hidden $flow_dir/layout.png
puts "picture: $flow_dir/layout.png"
