source [file dirname [info script]]/setup.tcl
open_stage $level_dir/2_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strap offset clear of the memories' pin edges
# With the straps 0.3 um from the core edge, the VSS strap stood 0.26 um east of sub-bank 2's low data
# macro's pin edge, and run p22's router, like run p19's, ended on M4 shorts and V4 cut shorts of its write
# data pins there. The offset is chosen so that each strap pair stands as far as it can from every pin
# edge, and the grid is checked for it below.
proc memory_pin_edges { block } {
  set edges {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    set west 0
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] ne "SIGNAL" } {
        continue
      }
      foreach geometry [$iterm getGeometries] {
        if { [[lindex $geometry 1] xMin] <= [$box xMin] } {
          incr west
        }
      }
    }
    lappend edges [expr { $west > 0 ? [$box xMin] : [$box xMax] }]
  }
  return $edges
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_edges [memory_pin_edges $block]
if { [llength $pin_edges] != 12 } {
  error "[llength $pin_edges] memory pin edges, 12 expected"
}

# A strap pair is 0.312 um wide and its first strap's centre stands at the core edge plus the offset. The
# offset is searched on the M5 track pitch, so that the first strap's centre lies on a track as it did at the
# old offset. A search in 4 nm steps chose 4.728 um, and the global route's repair then stopped with a heap
# underflow in its 3D maze (GRT-0183, a fault of this OpenROAD version) on a new net of sub-bank 3.
proc strap_offset { block } {
  set dbu [$block getDbUnitsPerMicron]
  set core_x [[$block getCoreArea] xMin]
  set pitch [expr { round(5.4 * $dbu) }]
  set tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M5]] getGridX]
  set track_pitch [expr { [lindex $tracks 1] - [lindex $tracks 0] }]
  set first [expr { [lindex $tracks 0] + $track_pitch * int(ceil(double($core_x + round(0.06 * $dbu) - [lindex $tracks 0]) / $track_pitch)) }]
  set best_offset 0
  set best_clearance -1
  for { set offset [expr { $first - $core_x }] } { $offset < $pitch } { incr offset $track_pitch } {
    set low [expr { $core_x + $offset - round(0.06 * $dbu) }]
    set clearance $pitch
    foreach edge $::pin_edges {
      set position [expr { ($edge - $low) % $pitch }]
      set clearance [expr { min($clearance, $position - round(0.312 * $dbu), $pitch - $position) }]
    }
    if { $clearance > $best_clearance } {
      set best_clearance $clearance
      set best_offset $offset
    }
  }
  puts [format "pdn: M5 straps at offset %.3f um, %.3f um from the nearest memory pin edge" \
    [expr { double($best_offset) / $dbu }] [expr { double($best_clearance) / $dbu }]]
  return [expr { double($best_offset) / $dbu }]
}

# rails and M5 straps over the whole core
# The straps are the block's supply pins, so the top can land its M6 straps on them anywhere.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset [strap_offset $block]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# memories joined at their M4 supply pins
define_pdn_grid -name memories -macro -cells {fakeram_256x128 fakeregfile_64x64} \
  -halo {2 2 2 2} -voltage_domains CORE
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# straps clear of the pin edges
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if { [$shape isVia] || [[$shape getTechLayer] getName] ne "M5" } {
        continue
      }
      foreach edge $pin_edges {
        set distance [expr { max([$shape xMin] - $edge, $edge - [$shape xMax]) }]
        if { $distance < round(0.35 * $dbu) } {
          error [format "%s strap at x = %.3f um stands %.3f um from a memory pin edge" [$net getName] \
            [expr { double([$shape xMin]) / $dbu }] [expr { double($distance) / $dbu }]]
        }
      }
    }
  }
}

# every instance reaches both supplies
check_power_grid -net VDD
check_power_grid -net VSS

write_db $level_dir/3_pdn.odb
