# Pin placement

# Collect ports in bus order
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
        lappend group $name
      }
    }
    if {[llength $group] == 0} {
      error "pins: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Spread pins evenly over stretches of one edge
# Each pin goes to the track nearest its share of the free length, one track on
# where that track is taken.
proc place_pin_row {names edge spans} {
  global die_width die_height pin_layer_vertical pin_layer_horizontal pin_tracks
  set offset [lindex $pin_tracks 0]
  set pitch  [lindex $pin_tracks 1]
  set length 0.0
  foreach span $spans {
    set length [expr {$length + [lindex $span 1] - [lindex $span 0]}]
  }
  set step [expr {$length / [llength $names]}]
  set taken {}
  for {set index 0} {$index < [llength $names]} {incr index} {
    set distance [expr {($index + 0.5) * $step}]
    foreach span $spans {
      set span_length [expr {[lindex $span 1] - [lindex $span 0]}]
      if {$distance <= $span_length} {
        break
      }
      set distance [expr {$distance - $span_length}]
    }
    set track [expr {round(([lindex $span 0] + $distance - $offset) / $pitch)}]
    while {[dict exists $taken $track]} {
      incr track
    }
    dict set taken $track 1
    set position [expr {$offset + $track * $pitch}]
    switch $edge {
      north {set layer $pin_layer_vertical;   set location [list $position $die_height]}
      south {set layer $pin_layer_vertical;   set location [list $position 0]}
      west  {set layer $pin_layer_horizontal; set location [list 0 $position]}
      east  {set layer $pin_layer_horizontal; set location [list $die_width $position]}
    }
    place_pin -pin_name [lindex $names $index] -layer $layer -location $location -force_to_die_boundary
  }
  puts "pins: [llength $names] on the $edge edge from [lindex $names 0], [format %.2f $step] um apart"
}

set corner_clearance 5.0
set middle_x [expr {$die_width / 2}]
set clock_gap 2.0

# North edge: texture requests, the core clock in the middle, texture returns
place_pin_row [ports_matching {tex_req_valid tex_req_ready tex_req_data* tex_req_tag* tex_req_sampler*}] north \
  [list [list $corner_clearance [expr {$middle_x - $clock_gap}]]]
place_pin_row {clk} north [list [list [expr {$middle_x - 0.1}] [expr {$middle_x + 0.1}]]]
place_pin_row [ports_matching {tex_rsp_valid tex_rsp_ready tex_rsp_data* tex_rsp_tag*}] north \
  [list [list [expr {$middle_x + $clock_gap}] [expr {$die_width - $corner_clearance}]]]

# West edge: attributes to the south, the ring to the north
set ring_split [expr {0.55 * $die_height}]
place_pin_row [ports_matching {attr_valid attr_ready attr_data* attr_pixel* attr_group* attr_tag* attr_last}] west \
  [list [list $corner_clearance $ring_split]]
place_pin_row [ports_matching {ring_clk ring_rst_n ring_in_valid ring_in_hop* ring_in_addr* ring_in_data* ring_in_ack
                               ring_out_valid ring_out_hop* ring_out_addr* ring_out_data* ring_out_ack}] west \
  [list [list [expr {$ring_split + $clock_gap}] [expr {$die_height - $corner_clearance}]]]

# East edge: color export
place_pin_row [ports_matching {exp_valid exp_ready exp_data* exp_tag* exp_quad*}] east \
  [list [list $corner_clearance [expr {$die_height - $corner_clearance}]]]

# South edge: reset and scan, in the gaps between the banks
# Each chain's input and output stand together, and the reset and scan enable
# in the middle.
set south_ports {}
set chains [llength [ports_matching {scan_in*}]]
for {set chain 0} {$chain < $chains} {incr chain} {
  if {$chain == $chains / 2} {
    lappend south_ports rst_n scan_en
  }
  lappend south_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set blocked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] <= round($core_y0 * $dbu)} {
    lappend blocked [list [expr {double([[$inst getBBox] xMin]) / $dbu - $macro_halo}] \
                          [expr {double([[$inst getBBox] xMax]) / $dbu + $macro_halo}]]
  }
}
set free_spans {}
set free_start $corner_clearance
foreach span [lsort -real -index 0 $blocked] {
  if {[lindex $span 0] > $free_start} {
    lappend free_spans [list $free_start [lindex $span 0]]
  }
  set free_start [expr {max($free_start, [lindex $span 1])}]
}
lappend free_spans [list $free_start [expr {$die_width - $corner_clearance}]]
place_pin_row $south_ports south $free_spans
