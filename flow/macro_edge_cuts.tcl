# V1 and V2 keep-outs along the memories' pin edges, added by the repair stage
# flow/macro_edges.tcl blocks V3 and V4 in a strip 0.1 um either side of each memory's pin edge. Run p24's
# detailed route ended after 51 passes on one fault that none of its passes from the thirty-second on cleared:
#
#   violation type: Metal Spacing
#     srcs: inst:g_sub_bank\[2\].u_sub_bank/u_low_ram/u_macro net:g_sub_bank\[2\].u_sub_bank/net5739
#     bbox = (131.7400, 59.0760) - (131.7550, 59.0940) on Layer M2
#
# The net (write data bit 62 of sub-bank 2) ran up the first M3 track outside the macro's pin edge, 29 nm from
# it, and dropped a V2 there whose M2 landing came 15 nm from the macro's M1 to M4 obstruction. No cell stands
# over a memory's height beside its pin edge, so no V1 or V2 is needed in that strip; the pins are reached on
# M4 from outside, as before. V1 and V2 are therefore blocked in the same strip. The strip adds to the database
# that the route left, so that the global route and its placement stay as they are; the repair stage's route
# of every net then keeps its vias out of it. Each memory gets the two strips once.
proc block_macro_pin_edge_cuts { block } {
  set tech [[ord::get_db] getTech]
  set half [expr { round(0.1 * [$block getDbUnitsPerMicron]) }]
  set added 0
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    # the pin edge, from the V4 strip that flow/macro_edges.tcl made at the global route stage
    set edges {}
    set have {}
    foreach obstruction [$block getObstructions] {
      set rect [$obstruction getBBox]
      if { [$rect yMin] != [$box yMin] || [$rect yMax] != [$box yMax] } {
        continue
      }
      set centre [expr { ([$rect xMin] + [$rect xMax]) / 2 }]
      if { $centre != [$box xMin] && $centre != [$box xMax] } {
        continue
      }
      set name [[$rect getTechLayer] getName]
      if { $name eq "V4" } {
        lappend edges $centre
      }
      lappend have $name
    }
    if { [llength $edges] != 1 } {
      error "[$inst getName]: [llength $edges] V4 strips at its side edges, where the global route stage makes one"
    }
    set edge [lindex $edges 0]
    foreach name {V1 V2} {
      if { $name in $have } {
        continue
      }
      odb::dbObstruction_create $block [$tech findLayer $name] [expr { $edge - $half }] [$box yMin] \
        [expr { $edge + $half }] [$box yMax]
      incr added
    }
  }
  return $added
}
