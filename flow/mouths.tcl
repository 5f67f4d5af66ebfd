# sub-bank logic over its own channel mouth
# Each sub-bank selects the write data of the granted port out of four 128-bit buses and selects its read
# data between its two macros. Global placement draws those selects towards the partition's middle, between
# the four port queues, because that is the shortest wiring; there the selects of all four sub-banks, the
# middle ports' return buffers and queues pile up in the band above the middle channels' mouths, and the
# detailed router stalled with 90% of its faults in four 10 um squares (runs p11 and p14). Placed over its
# own mouth, a sub-bank takes the four write buses in along the band, and one bus goes down its channel.
# Every sub-bank cell that global placement left in the band outside its own column is moved over that
# column, keeping the order of the cells' x, and to the band's lower half, keeping the order of their y.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# column of each sub-bank, from the west edge of its low macro to the east edge of its high macro
set columns {}
set macro_top 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeram_256x128" } {
    continue
  }
  set box [$inst getBBox]
  set macro_top [expr { max($macro_top, [$box yMax]) }]
  set bank [sub_bank_of [$inst getName]]
  if { [string match *u_low_ram* [$inst getName]] } {
    dict set columns $bank low [$box xMin]
  } else {
    dict set columns $bank high [$box xMax]
  }
}
if { [lsort -integer [dict keys $columns]] ne {0 1 2 3} } {
  error "mouths: expected the data macros of sub-banks 0 to 3, found [dict keys $columns]"
}
set core [$block getCoreArea]
set band_low [expr { $macro_top + 2 * $dbu }]
set band_depth [expr { ([$core yMax] - $macro_top) / 2 }]

# cells of each sub-bank in the band, outside their column
set inset [expr { 2 * $dbu }]
set moving {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED" } {
    continue
  }
  if { ![regexp {g_sub_bank\\\[([0-9]+)\\\]\.u_sub_bank/} [$inst getName] -> bank] } {
    continue
  }
  lassign [$inst getLocation] x y
  set low [expr { [dict get $columns $bank low] + $inset }]
  set high [expr { [dict get $columns $bank high] - $inset - [[$inst getMaster] getWidth] }]
  if { $y >= $macro_top && ($x < $low || $x > $high) } {
    dict lappend moving $bank [list $inst $x $y]
  }
}

# spread over the column's width and the band's lower half, in the order of the cells' x and y
set moved 0
dict for {bank cells} $moving {
  set low [expr { [dict get $columns $bank low] + $inset }]
  set high [expr { [dict get $columns $bank high] - $inset }]
  set by_x [lsort -integer -index 1 $cells]
  set by_y [lsort -integer -index 2 $cells]
  set count [llength $cells]
  set rank_y {}
  set index 0
  foreach cell $by_y {
    dict set rank_y [lindex $cell 0] $index
    incr index
  }
  set index 0
  foreach cell $by_x {
    set inst [lindex $cell 0]
    set x [expr { $low + int(double($index) / $count * ($high - $low)) }]
    set y [expr { $band_low + int(double([dict get $rank_y $inst]) / $count * $band_depth) }]
    $inst setLocation $x $y
    incr index
    incr moved
  }
  puts [format "mouths: sub-bank %d, %d cells moved to x = %.1f to %.1f um" $bank $count \
    [expr { double($low) / $dbu }] [expr { double($high) / $dbu }]]
}
puts "mouths: $moved sub-bank cells moved over their own columns"
