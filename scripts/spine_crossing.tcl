proc fail { message } {
  puts stderr "spine_crossing: $message"
  exit 1
}

foreach name {DATABASE GUIDES} {
  if { ![info exists ::env($name)] } {
    fail "$name is not set"
  }
  set path $::env($name)
  if { ![file isfile $path] } {
    fail "$name $path is missing"
  }
  if { [file size $path] == 0 } {
    fail "$name $path is empty"
  }
}
set database $::env(DATABASE)
set guides $::env(GUIDES)

read_db $database
set block [ord::get_db_block]
if { $block eq "NULL" } {
  fail "$database holds no design"
}
set dbu [$block getDbUnitsPerMicron]

proc repeater { inst } {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

# spine between the partition rows
set die [$block getDieArea]
set middle_y [expr { ([$die yMin] + [$die yMax]) / 2 }]
set spine_low [$die yMin]
set spine_high [$die yMax]
set partitions 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  incr partitions
  set box [$inst getBBox]
  if { [$box yMax] < $middle_y } {
    set spine_low [expr { max($spine_low, [$box yMax]) }]
  } else {
    set spine_high [expr { min($spine_high, [$box yMin]) }]
  }
}
if { $partitions == 0 } {
  fail "$database holds no partitions"
}

# hub edges
# Repair buffers inside a hub's hierarchy stand anywhere along the spine, so the edges come from the
# hub's logic cells, which global placement kept inside the fences.
set hub_west {}
set hub_east {}
set hub_cells 0
foreach inst [$block getInsts] {
  if { ![string match u_hub_* [$inst getName]] || [repeater $inst] } {
    continue
  }
  incr hub_cells
  set box [$inst getBBox]
  set hub_west [expr { $hub_west eq "" ? [$box xMin] : min($hub_west, [$box xMin]) }]
  set hub_east [expr { $hub_east eq "" ? [$box xMax] : max($hub_east, [$box xMax]) }]
}
if { $hub_cells == 0 } {
  fail "$database holds no cells of u_hub_*"
}

# crossing lines on gcell edges
# A guide box covers whole gcells, so a line on a gcell edge is crossed only by boxes that reach both
# sides of it, and a vertical layer's box along the line is not counted. The hub's edges move outward
# to the next gcell edge, so that no hub cell stands beyond its line.
set grid [$block getGCellGrid]
if { $grid eq "NULL" } {
  fail "$database has no gcell grid, so it is not globally routed"
}
set grid_x [$grid getGridX]
if { [info exists ::env(CROSSING_X)] && [string trim $::env(CROSSING_X)] ne "" } {
  set crossings {}
  foreach x $::env(CROSSING_X) {
    if { ![string is double -strict $x] } {
      fail "CROSSING_X holds $x, not a position in um"
    }
    lappend crossings [list [expr { round($x * $dbu) }] nearest "asked $x um"]
  }
} else {
  set crossings [list [list $hub_west west "hub west edge"] [list $hub_east east "hub east edge"]]
}
set lines {}
foreach crossing $crossings {
  lassign $crossing x side label
  set chosen ""
  foreach edge $grid_x {
    set ok [switch $side {
      west { expr { $edge <= $x && ($chosen eq "" || $edge > $chosen) } }
      east { expr { $edge >= $x && ($chosen eq "" || $edge < $chosen) } }
      default { expr { $chosen eq "" || abs($edge - $x) < abs($chosen - $x) } }
    }]
    if { $ok } {
      set chosen $edge
    }
  }
  if { $chosen eq "" } {
    fail "$label lies outside the gcell grid"
  }
  lappend lines [list $chosen $label]
}

# class of every net
proc endpoint { object kind } {
  if { $kind eq "bterm" } {
    set name [$object getName]
    switch -regexp -- $name {
      {^(clk|ring_clk)$} { return clock }
      {^(scan_|test_mode)} { return scan }
      {^(rst_n|ring_rst_n)$} { return reset }
      {^ring_} { return ring }
      {^(vec|dma|mat0|mat1)_} { return engine }
    }
    return top
  }
  set inst [$object getInst]
  set pin [[$object getMTerm] getName]
  if { [[$inst getMaster] isBlock] } {
    set output [$object isOutputSignal]
    switch -regexp -- $pin {
      {^(clk|ring_clk)$} { return clock }
      {^(scan_|test_mode)} { return scan }
      {^(rst_n|ring_rst_n)$} { return reset }
      {^ring_} { return ring }
      {^walk_done$} { return walk }
      {^port[0-9]+_rsp_rdata} { return rdata }
      {^port[0-9]+_req_} { return [expr { $output ? "status" : "request" }] }
      {^port[0-9]+_rsp_pop} { return pop }
      {^port[0-9]+_} { return status }
    }
    return partition
  }
  if { [[$object getMTerm] getSigType] eq "CLOCK" } {
    return clock
  }
  if { $pin eq "SE" } {
    return scan
  }
  if { $pin eq "SI" } {
    return scan_in
  }
  set unit [lindex [split [$inst getName] /] 0]
  switch -regexp -- $unit {
    {^u_hub_} {
      set parts [split [$inst getName] /]
      return [expr { [llength $parts] > 2 ? "hub [lindex $parts 1]" : "hub" }]
    }
    {^u_port_} { return port }
    {^u_return_merge_} { return merge }
    {^u_ring} { return ring }
    {^(gen_partition_reset|u_reset)} { return reset }
  }
  return top
}

proc classify { driver loads } {
  set kinds [lsort -unique [lmap load $loads { lindex $load 0 }]]
  if { [llength $kinds] > 1 } {
    set kinds [lsearch -all -inline -not $kinds scan_in]
  }
  set from [lindex $driver 0]
  if { [llength $kinds] == 0 } {
    return unloaded
  }
  if { $from eq "clock" || "clock" in $kinds } {
    return clock
  }
  if { $from eq "scan" || $kinds in {scan scan_in} } {
    return scan
  }
  if { $from eq "reset" || "reset" in $kinds } {
    return reset
  }
  if { $from eq "ring" || "ring" in $kinds } {
    return ring
  }
  if { $from eq "rdata" && "hub u_response_select" in $loads } {
    return "partition read data to hub response select"
  }
  if { $from eq "rdata" && "merge" in $kinds } {
    return "partition read data to return merge"
  }
  if { $from eq "merge" && $kinds eq "merge" } {
    return "return merge row to column stage"
  }
  if { $from eq "merge" && "hub" in $kinds } {
    return "return merge to hub"
  }
  if { $from eq "hub" && "merge" in $kinds } {
    return "hub index to return merge"
  }
  if { $from eq "status" && $kinds eq "hub" } {
    return "partition credit and status to hub"
  }
  if { $from eq "hub" && "request" in $kinds } {
    return "hub request broadcast to partitions"
  }
  if { $from eq "hub" && "pop" in $kinds } {
    return "hub pop to partitions"
  }
  if { ($from eq "port" && "hub" in $kinds) || ($from eq "hub" && "port" in $kinds) } {
    return "port stage <-> hub"
  }
  if { $from eq "hub" && $kinds eq "hub" } {
    return "hub internal"
  }
  if { $from in {port engine} && [llength [lsearch -all -inline -not -regexp $kinds {^(port|engine)$}]] == 0 } {
    return "port stage and engine pins"
  }
  if { $from eq "top" || "top" in $kinds } {
    return "top registers"
  }
  if { $from eq "walk" } {
    return "walk done"
  }
  return other
}

set class_of [dict create]
set repeaters [dict create]
set examples [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set driver none
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver ne "none" } {
    if { [repeater [$driver getInst]] } {
      continue
    }
    set driver [endpoint $driver iterm]
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      set driver [endpoint $bterm bterm]
    }
  }

  # loads through repeaters
  set tree [list $net]
  set loads {}
  set buffers {}
  for { set i 0 } { $i < [llength $tree] } { incr i } {
    set member [lindex $tree $i]
    foreach iterm [$member getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { ![repeater $inst] } {
        lappend loads [endpoint $iterm iterm]
        continue
      }
      lappend buffers $inst
      foreach pin [$inst getITerms] {
        if { [$pin isOutputSignal] && [$pin getNet] ne "NULL" } {
          lappend tree [$pin getNet]
        }
      }
    }
    foreach bterm [$member getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" } {
        lappend loads [endpoint $bterm bterm]
      }
    }
  }
  set class [classify $driver $loads]
  if { $class eq "other" && [dict size $examples] < 8 } {
    dict set examples [$net getName] [list $driver [lsort -unique $loads]]
  }
  foreach member $tree {
    dict set class_of [$member getName] $class
  }
  foreach inst $buffers {
    switch -regexp -- [$inst getName] {
      {(^|/)(clkbuf|clkload|clk_|ring_clk_)} { set kind "clock tree" }
      {(^|/)hold} { set kind hold }
      {(^|/)(input|output)[0-9]+$} { set kind port }
      {(^|/)(place|rebuffer|split|wire|fanout|load_slew|max_length|max_cap)[0-9]*} { set kind repair }
      default { set kind synthesized }
    }
    dict incr repeaters [list $class $kind]
  }
}

# guides across the lines
set layers {M2 M3 M4 M5 M6 M7}
set stream [open $guides r]
set number 0
set net ""
set state name
set boxes 0
set hits [dict create]
while { [gets $stream line] >= 0 } {
  incr number
  set line [string trim $line]
  if { $line eq "" } {
    continue
  }
  switch $state {
    name {
      if { $line in {( )} || [regexp {\s} $line] } {
        fail "$guides:$number: unparsed guide line '$line', a net name was expected"
      }
      set net $line
      if { ![dict exists $class_of $net] } {
        fail "$guides:$number: net $net is not in $database"
      }
      set state open
    }
    open {
      if { $line ne "(" } {
        fail "$guides:$number: unparsed guide line '$line', '(' was expected"
      }
      set state box
    }
    box {
      if { $line eq ")" } {
        set state name
        continue
      }
      if { [scan $line "%d %d %d %d %s%n" x0 y0 x1 y1 layer length] != 6 || $length != [string length $line] } {
        fail "$guides:$number: unparsed guide line '$line'"
      }
      incr boxes
      if { $layer ni $layers || $y1 <= $spine_low || $y0 >= $spine_high } {
        continue
      }
      set index 0
      foreach crossing $lines {
        set x [lindex $crossing 0]
        if { $x0 < $x && $x < $x1 } {
          dict set hits $index $net $layer 1
        }
        incr index
      }
    }
  }
}
close $stream
if { $state ne "name" } {
  fail "$guides ends inside the guides of $net"
}
if { $boxes == 0 } {
  fail "$guides holds no guides"
}

# report
puts ""
puts "database  $database"
puts "guides    $guides ($number lines, $boxes boxes)"
puts [format "spine     y = %.3f to %.3f um" [expr { double($spine_low) / $dbu }] [expr { double($spine_high) / $dbu }]]
puts [format "hub       x = %.3f to %.3f um (%d cells of u_hub_* without repeaters)" \
  [expr { double($hub_west) / $dbu }] [expr { double($hub_east) / $dbu }] $hub_cells]

set tracks {}
foreach layer $layers {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set track_grid [$block findTrackGrid $tech_layer]
  if { [$tech_layer getDirection] ne "HORIZONTAL" || $track_grid eq "NULL" } {
    lappend tracks -
    continue
  }
  set count 0
  foreach y [$track_grid getGridY] {
    if { $y > $spine_low && $y < $spine_high } {
      incr count
    }
  }
  lappend tracks $count
}

set order {
  "partition read data to hub response select"
  "partition read data to return merge"
  "return merge row to column stage"
  "return merge to hub"
  "hub index to return merge"
  "hub request broadcast to partitions"
  "hub pop to partitions"
  "partition credit and status to hub"
  "port stage <-> hub"
  "hub internal"
  "port stage and engine pins"
  "top registers"
  ring
  reset
  scan
  clock
  "walk done"
  unloaded
  other
}
set row "%-44s %6s %6s %6s %6s %6s %6s %6s"
set index 0
foreach crossing $lines {
  lassign $crossing x label
  puts ""
  puts [format "nets across x = %.3f um (%s, on the gcell edge), by class and layer" [expr { double($x) / $dbu }] $label]
  puts [format $row class nets {*}$layers]
  set count [dict create]
  set nets [dict create]
  if { [dict exists $hits $index] } {
    dict for {net used} [dict get $hits $index] {
      set class [dict get $class_of $net]
      dict incr nets $class
      dict incr nets total
      foreach layer [dict keys $used] {
        dict incr count [list $class $layer]
        dict incr count [list total $layer]
      }
    }
  }
  foreach class [concat $order total] {
    if { $class ne "total" && ![dict exists $nets $class] } {
      continue
    }
    set cells {}
    foreach layer $layers {
      lappend cells [expr { [dict exists $count [list $class $layer]] ? [dict get $count [list $class $layer]] : 0 }]
    }
    puts [format $row $class [expr { [dict exists $nets $class] ? [dict get $nets $class] : 0 }] {*}$cells]
  }
  puts [format $row "tracks in the spine" "" {*}$tracks]
  incr index
}

# repeaters by net class
set kinds {"clock tree" hold repair port synthesized}
set row "%-44s %10s %6s %6s %6s %11s %6s"
puts ""
puts "repeaters (BUF, INV, HB) by the class of the net they drive"
puts [format $row class {*}$kinds total]
set totals [dict create]
foreach class $order {
  set cells {}
  set sum 0
  foreach kind $kinds {
    set value [expr { [dict exists $repeaters [list $class $kind]] ? [dict get $repeaters [list $class $kind]] : 0 }]
    lappend cells $value
    incr sum $value
    dict incr totals $kind $value
  }
  if { $sum > 0 } {
    puts [format $row $class {*}$cells $sum]
  }
}
set sum [tcl::mathop::+ {*}[dict values $totals]]
puts [format $row total {*}[lmap kind $kinds { dict get $totals $kind }] $sum]

set cells 0
set taps 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  if { [string match TAPCELL* [[$inst getMaster] getName]] } {
    incr taps
  } else {
    incr cells
  }
}
puts ""
puts "placed cells $cells without $taps tap cells and $partitions partitions, of which $sum repeaters"

if { [dict size $examples] > 0 } {
  puts ""
  puts "unclassified nets, first few (driver, loads)"
  dict for {name ends} $examples {
    puts "  $name: [lindex $ends 0] -> [join [lindex $ends 1] {, }]"
  }
}
