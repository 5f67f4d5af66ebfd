# band spread evenly
# The band step leaves the band's middle at 72 to 78% cell density in 10 um squares, where the detailed
# router stalled (runs p11 and p14). Global placement runs again from this placement at a lower target,
# with the channels blocked and the cells in them fixed, so that the band's cells spread without entering
# a channel. A target of 0.55 brings the densest square to 56%; at 0.45 it was 44%, but the wires grew by 6%
# and global route no longer ended without overflow (run p15). Blockages and fixes are undone before the
# legalizer runs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# channels between the data macros, from the core's foot to the macro tops
set edges {}
set macro_top 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram_256x128" } {
    set box [$inst getBBox]
    lappend edges [$box xMin] [$box xMax]
    set macro_top [expr { max($macro_top, [$box yMax]) }]
  }
}
set edges [lsort -integer $edges]
set blockages {}
foreach {west east} [lrange $edges 1 end-1] {
  if { $east - $west > 5 * $dbu } {
    lappend blockages [odb::dbBlockage_create $block $west [$core yMin] $east $macro_top]
  }
}
if { [llength $blockages] != 4 } {
  error "spread: expected four channels, found [llength $blockages]"
}

# cells below the macro tops held in place
set held {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED" } {
    continue
  }
  lassign [$inst getLocation] x y
  if { $y < $macro_top } {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
# The output registers stay beside the spine-edge pins, since the output budget leaves 150 ps inside the
# partition. Spread with the rest, they moved up to 30 um from their pins (-118.8 ps after placement).
set outputs 0
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL" } {
    continue
  }
  set nets [list [$bterm getNet]]
  for { set depth 0 } { $depth < 3 && [llength $nets] > 0 } { incr depth } {
    set next {}
    foreach net $nets {
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" } {
        continue
      }
      set inst [$driver getInst]
      if { [$inst getPlacementStatus] eq "PLACED" } {
        $inst setPlacementStatus FIRM
        lappend held $inst
        incr outputs
      }
      if { [[$inst getMaster] isSequential] } {
        continue
      }
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
          lappend next [$iterm getNet]
        }
      }
    }
    set nets $next
  }
}
puts "spread: [llength $held] cells held, $outputs of them driving output ports, [llength $blockages] channel blockages"

global_placement -skip_initial_place -density 0.55 -skip_io

foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
detailed_placement
