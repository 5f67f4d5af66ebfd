# via keep-outs along the memories' pin edges
# The memories' pins are 24 nm squares on M4 at one edge, and M1 to M4 are obstructed over the whole macro,
# while M5 is free above it. Run p15's router twice ended on the same short: an M5 wire on the track 16 nm
# inside sub-bank 2's low data macro dropped a via to M4, whose landing reached 39 nm into the obstruction
# (g_sub_bank[2].u_sub_bank/net7687, addr_in[3]). The cut layers V3 and V4 are therefore blocked in a strip
# 0.1 um either side of each memory's pin edge, so that no via lands on the obstruction; the pins are reached
# along M4 from outside the macro as before. No supply via may stand in that strip, nor a supply via or strap
# within 1 um outside the edge over the macro's height (checked below).
#
# Supply straps beside the pin edges
# The partition's M5 supply straps run over the whole core every 5.4 um from an offset of 0.3 um. In runs p19
# and p22, sub-bank 2's low data macro had its VSS strap 0.26 um and its VDD strap 0.45 um outside its pin
# edge, so that its write data pins could rise to M5 only on the two tracks between the keep-out strip and the
# strap, and the router ended on M4 shorts into the macro and V4 cut shorts on the keep-out there (six faults
# from the tenth pass on in p22). Moving the whole strap grid instead (run p23) changed the placement and left
# the first global route congested. Between the memories there are no rows, so a strap in a channel has no via
# over a macro's height and feeds nothing there. Every strap piece and supply via within 1 um outside a pin
# edge is therefore cut away over the macro's height, together with the block pin shape on it, and pieces left
# shorter than 1 um go too. The straps keep their stacks on the rails beyond the macros, and the global route
# stage checks the grid again. This runs after placement, so that the placement does not change with it.
proc clear_macro_pin_edge_straps { block inst edge side } {
  set dbu [$block getDbUnitsPerMicron]
  set box [$inst getBBox]
  set y_low [$box yMin]
  set y_high [$box yMax]
  set shortest [expr { round(1.0 * $dbu) }]
  # side is -1 for pins on the west edge, 1 for pins on the east edge; the band lies outside the macro
  if { $side < 0 } {
    set band [list [expr { $edge - round(1.0 * $dbu) }] $edge]
  } else {
    set band [list $edge [expr { $edge + round(1.0 * $dbu) }]]
  }
  set removed 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if { [$shape xMax] <= [lindex $band 0] || [$shape xMin] >= [lindex $band 1]
             || [$shape yMax] <= $y_low || [$shape yMin] >= $y_high } {
          continue
        }
        if { [$shape isVia] } {
          odb::dbSBox_destroy $shape
          incr removed
          continue
        }
        set layer [$shape getTechLayer]
        if { [$layer getName] ne "M5" } {
          error "[$net getName] has a [$layer getName] shape at [$shape xMin] [$shape yMin] beside the pin edge of [$inst getName]"
        }
        set pieces {}
        if { $y_low - [$shape yMin] >= $shortest } {
          lappend pieces [list [$shape yMin] $y_low]
        }
        if { [$shape yMax] - $y_high >= $shortest } {
          lappend pieces [list $y_high [$shape yMax]]
        }
        set x_low [$shape xMin]
        set x_high [$shape xMax]
        set type [$shape getWireShapeType]
        odb::dbSBox_destroy $shape
        foreach piece $pieces {
          odb::dbSBox_create $swire $layer $x_low [lindex $piece 0] $x_high [lindex $piece 1] $type
        }
        # the block pin shape on the strap
        foreach bterm [$net getBTerms] {
          foreach bpin [$bterm getBPins] {
            foreach pin_box [$bpin getBoxes] {
              if { [$pin_box xMin] == $x_low && [$pin_box xMax] == $x_high && [$pin_box yMin] < $y_high
                   && [$pin_box yMax] > $y_low && [[$pin_box getTechLayer] getName] eq "M5" } {
                set pin_low [$pin_box yMin]
                set pin_high [$pin_box yMax]
                odb::dbBox_destroy $pin_box
                if { $y_low - $pin_low >= $shortest } {
                  odb::dbBox_create $bpin $layer $x_low $pin_low $x_high $y_low
                }
                if { $pin_high - $y_high >= $shortest } {
                  odb::dbBox_create $bpin $layer $x_low $y_high $x_high $pin_high
                }
              }
            }
          }
        }
        incr removed
      }
    }
  }
  return $removed
}

proc block_macro_pin_edges { block } {
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set half [expr { round(0.1 * $dbu) }]
  set band [expr { round(1.0 * $dbu) }]
  set count 0
  set removed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] } {
      continue
    }
    # the side of the macro's pins, from its signal pins' shapes
    set box [$inst getBBox]
    set left 0
    set right 0
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] ne "SIGNAL" } {
        continue
      }
      foreach geometry [$iterm getGeometries] {
        set rect [lindex $geometry 1]
        if { [$rect xMin] <= [$box xMin] } {
          incr left
        } elseif { [$rect xMax] >= [$box xMax] } {
          incr right
        }
      }
    }
    if { $left > 0 && $right > 0 || $left + $right == 0 } {
      error "[$inst getName]: signal pins on both or neither side edge ($left left, $right right)"
    }
    set edge [expr { $left > 0 ? [$box xMin] : [$box xMax] }]
    set side [expr { $left > 0 ? -1 : 1 }]
    incr removed [clear_macro_pin_edge_straps $block $inst $edge $side]
    foreach layer_name {V3 V4} {
      set layer [$tech findLayer $layer_name]
      odb::dbObstruction_create $block $layer [expr { $edge - $half }] [$box yMin] [expr { $edge + $half }] [$box yMax]
      incr count
    }
    # no supply via in the strip, and no supply via or strap within 1 um outside the edge, over the macro's height
    set outside [lsort -integer [list $edge [expr { $edge + $side * $band }]]]
    foreach net [$block getNets] {
      if { ![$net isSpecial] } {
        continue
      }
      foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
          if { [$shape yMax] <= [$box yMin] || [$shape yMin] >= [$box yMax] } {
            continue
          }
          if { [$shape isVia] && [$shape xMax] > $edge - $half && [$shape xMin] < $edge + $half } {
            error "[$net getName] has a via at [$shape xMin] [$shape yMin] in the pin edge strip of [$inst getName]"
          }
          if { ([$shape isVia] || [[$shape getTechLayer] getName] eq "M5")
               && [$shape xMax] > [lindex $outside 0] && [$shape xMin] < [lindex $outside 1] } {
            error "[$net getName] has a via or strap at [$shape xMin] [$shape yMin] within 1 um outside the pin edge of [$inst getName]"
          }
        }
      }
    }
  }
  puts "pin edges: $removed supply shapes cut away within 1 um outside the memories' pin edges"
  return $count
}
