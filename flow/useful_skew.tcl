# useful skew at the setup endpoints that sizing leaves, for the repair rounds on extracted wires
# After run p27's func repair round the extracted route missed setup at 59 endpoints (-62.9 ps), every one
# a capture whose launch stands far away across the band: sub-bank 3's and 0's data macros at their write
# data, sub-bank 3's state macro at its own write data, sub-bank 3's forward and lane check flops, and a
# clock gate enable. Their data cannot come sooner without placing the sub-banks' selects again, but the
# captures' own clocks may come later where what they launch and their hold leave room: the data macros'
# read paths had 85 to 262 ps of setup and their write data 75 to 125 ps of hold at FF.
#
# Each failing endpoint names a clock pin to delay: a flop's clock, a data macro's clock, a state macro's
# write clock, or for a clock gate's enable the gate's clock input. Endpoints behind the same pin share
# one chain of buffers in front of it. The lag asked for is the worst miss there plus
# $margin. It is cut to what the registers that the pin clocks leave: their worst setup slack as
# launches at SS less $margin, and their hold slack at FF less $margin, since a buffer delays the fast
# corner less than the slow one. Up to $hold_pins input pins are left to hold repair (a data macro's eight
# address pins had 18 to 27 ps of hold, its write data 90 ps and more), so the hold room is the next
# pin's. A register on a port path also stays within 30 ps of the flops' mean arrival, the partition's
# limit for port registers, and a flop within $spread of the earliest flop's arrival, inside the
# partition's skew limit of 80 ps. Buffers are added at the pin, one at a time, until the pin's SS arrival
# has grown by the lag or $most buffers stand there.
# Writes one line for each pin to $report and returns the number of buffers added.

# register clock pins that a clock pin reaches, itself included
proc skew_clocked_pins { pin } {
  set cell [get_cells -of_objects $pin]
  set master [get_name [get_property $cell liberty_cell]]
  if { [string match ICG* $master] } {
    set gated [get_nets -of_objects [get_pins [get_full_name $cell]/GCLK]]
    return [get_pins -of_objects $gated -filter "direction==input"]
  }
  return [list $pin]
}

# the clock pin that delays the capture at an endpoint, or nothing
proc skew_capture_clock_pin { endpoint } {
  if { [get_property $endpoint is_port] } {
    return ""
  }
  set cell [get_cells -of_objects $endpoint]
  set cell_name [get_full_name $cell]
  set master [get_name [get_property $cell liberty_cell]]
  if { [string match ICG* $master] } {
    return [get_pins $cell_name/CLK]
  }
  if { [string match fakeram* $master] } {
    return [get_pins $cell_name/clk]
  }
  if { [string match fakeregfile* $master] } {
    return [get_pins $cell_name/wclk]
  }
  set clocks [get_pins -quiet $cell_name/CLK]
  if { [llength $clocks] == 1 } {
    return $clocks
  }
  return ""
}

# whether a register sits on a path from or to a port
proc skew_on_port_path { pin } {
  set cell [get_cells -of_objects $pin]
  foreach path [concat [find_timing_paths -from $cell -to [all_outputs] -path_delay max -scenes slow] \
                      [find_timing_paths -from [all_inputs] -to $cell -path_delay max -scenes slow]] {
    if { $path ne "" } {
      return 1
    }
  }
  return 0
}

proc lag_capture_clocks { block margin most hold_pins spread report } {
  set dbu [$block getDbUnitsPerMicron]
  lassign [flop_clock_arrivals slow] earliest mean
  # worst miss behind each clock pin
  set needs {}
  set pins {}
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
    set endpoint [get_property $path endpoint]
    set pin [skew_capture_clock_pin $endpoint]
    if { $pin eq "" } {
      continue
    }
    set name [get_full_name $pin]
    set need [expr { $margin - [get_property $path slack] }]
    if { ![dict exists $needs $name] || [dict get $needs $name] < $need } {
      dict set needs $name $need
      dict set pins $name $pin
    }
  }
  set stream [open $report w]
  puts $stream [format "flop clock at slow: earliest %.1f ps, mean %.1f ps; margin %.1f ps" $earliest $mean $margin]
  set total 0
  set index 0
  dict for {name need} $needs {
    set pin [dict get $pins $name]
    # room left by the registers that the pin clocks
    set room_setup 1e9
    set room_hold 1e9
    set on_port 0
    set cells [list [get_cells -of_objects $pin]]
    foreach clocked [skew_clocked_pins $pin] {
      lappend cells [get_cells -of_objects $clocked]
      set launch [lindex [find_timing_paths -from $clocked -path_delay max -scenes slow] 0]
      if { $launch ne "" } {
        set room_setup [expr { min($room_setup, [get_property $launch slack] - $margin) }]
      }
      if { [skew_on_port_path $clocked] } {
        set on_port 1
      }
    }
    set hold_slacks {}
    foreach cell $cells {
      foreach input [get_pins -of_objects $cell -filter "direction==input"] {
        set hold [lindex [find_timing_paths -to $input -path_delay min -scenes fast] 0]
        if { $hold ne "" } {
          lappend hold_slacks [get_property $hold slack]
        }
      }
    }
    set hold_slacks [lsort -real $hold_slacks]
    if { [llength $hold_slacks] > $hold_pins } {
      set room_hold [expr { [lindex $hold_slacks $hold_pins] - $margin }]
    }
    set start [pin_clock_arrival $name slow]
    set room [expr { min($room_setup, $room_hold) }]
    if { $on_port } {
      set room [expr { min($room, $mean + 30.0 - $start) }]
    }
    set master [get_name [get_property [get_cells -of_objects $pin] liberty_cell]]
    if { ![string match fake* $master] && ![string match ICG* $master] } {
      set room [expr { min($room, $earliest + $spread - $start) }]
    }
    set lag [expr { min($need, $room) }]
    set added 0
    set step 20.0
    if { $lag >= 2.0 } {
      set iterm [sta::sta_to_db_pin $pin]
      lassign [$iterm getAvgXY] found x y
      if { !$found } {
        error "useful skew: $name has no pin shape"
      }
      # A BUFx2 in front of a macro's clock pin (25 fF) added 79 ps at SS in a trial, more than the room of
      # some and a slow edge at the pin, so macros get a BUFx6f; flops and clock gates a BUFx2 (27 ps).
      set cell BUFx2_ASAP7_75t_R
      if { [string match fake* $master] } {
        set cell BUFx6f_ASAP7_75t_R
      }
      # A buffer goes in while the lag asked for is at least half a buffer's delay away and the next one
      # would stay within the room, taking the last buffer's delay as the next one's.
      while { $added < $most } {
        set now [expr { [pin_clock_arrival $name slow] - $start }]
        if { $lag - $now < $step / 2.0 || $now + $step > $room } {
          break
        }
        while { [$block findInst skew_delay_$index] ne "NULL" } {
          incr index
        }
        insert_buffer -buffer_cell $cell -load_pins [get_pins $name] \
          -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
          -buffer_name skew_delay_$index -net_name skew_clock_$index
        foreach net [$block getNets] {
          if { [string match "skew_clock_${index}*" [$net getName]] } {
            $net setSigType CLOCK
          }
        }
        incr added
        set step [expr { max(5.0, [pin_clock_arrival $name slow] - $start - $now) }]
      }
    }
    incr total $added
    puts $stream [format "%-62s miss %6.1f room setup %6.1f hold %6.1f port %d: %6.1f -> %6.1f ps, %d buffers" \
      $name [expr { $margin - $need }] $room_setup $room_hold $on_port $start [pin_clock_arrival $name slow] $added]
  }
  close $stream
  return $total
}
