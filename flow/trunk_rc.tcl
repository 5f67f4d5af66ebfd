# the top's clock trunk, shared by the tree stage and the shift-mode hold repair after it
# Both need the dbu in ::dbu and the trunk's nets in ::trunk_nets.

proc pin_centre { term } {
  set box [$term getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# trunk wire parasitics
# Every trunk net is wired as a star from its driver, horizontal runs on M6 and vertical runs on M7, each
# at half the layer's resistance for its double width. Each net gets a pi model and an Elmore delay to
# every load, in place of the placement estimate, at every corner.
proc annotate_trunk { } {
  set tech [ord::get_db_tech]
  set horizontal [$tech findLayer M6]
  set vertical [$tech findLayer M7]
  foreach scene_name [get_scenes] {
    set scene [sta::find_scene $scene_name]
    sta::set_cmd_scene $scene
    set r_h [expr { [est::layer_resistance $horizontal $scene] * 1e-9 / 2 }]
    set r_v [expr { [est::layer_resistance $vertical $scene] * 1e-9 / 2 }]
    set c_h [expr { [est::layer_capacitance $horizontal $scene] * 1e9 }]
    set c_v [expr { [est::layer_capacitance $vertical $scene] * 1e9 }]
    foreach net $::trunk_nets {
      set driver [$net getFirstOutput]
      set driver_pin [get_pins [$driver getName /]]
      lassign [pin_centre $driver] driver_x driver_y
      set total_c 0.0
      set weighted_r 0.0
      set loads {}
      foreach term [$net getITerms] {
        if { [$term isOutputSignal] } {
          continue
        }
        lassign [pin_centre $term] x y
        set length_h [expr { abs($x - $driver_x) / $::dbu }]
        set length_v [expr { abs($y - $driver_y) / $::dbu }]
        set r [expr { $r_h * $length_h + $r_v * $length_v }]
        set c [expr { $c_h * $length_h + $c_v * $length_v }]
        set pin [get_pins [$term getName /]]
        set pin_c [expr { [[$pin liberty_port] capacitance $scene max] * 1e15 }]
        set total_c [expr { $total_c + $c }]
        set weighted_r [expr { $weighted_r + $r * $c }]
        lappend loads [list $pin [expr { $r * ($c / 2 + $pin_c) }]]
      }
      set r_pi [expr { max(12.0 / 25 * $weighted_r / max($total_c, 1e-6), 1e-6) }]
      sta::set_pi_model $driver_pin [expr { max(5.0 / 6 * $total_c, 1e-6) }] $r_pi [expr { max($total_c / 6, 1e-6) }]
      foreach load $loads {
        lassign $load pin elmore
        sta::set_elmore $driver_pin $pin [expr { max($elmore, 1e-6) }]
      }
    }
  }
  sta::set_cmd_scene [sta::find_scene [lindex [get_scenes] 0]]
}

# the trunk's nets, found by their rule, in a session that did not build them
proc find_trunk_nets { } {
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule clock_trunk]
  if { $rule eq "NULL" } {
    error "the database has no clock_trunk rule"
  }
  set ::trunk_nets {}
  foreach net [$block getNets] {
    if { [$net getNonDefaultRule] eq $rule } {
      lappend ::trunk_nets $net
    }
  }
  if { [llength $::trunk_nets] == 0 } {
    error "no net carries the clock_trunk rule"
  }
}
