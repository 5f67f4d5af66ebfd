source [file dirname [info script]]/setup.tcl
open_stage $level_dir/2_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
# M5 straps serve the top's own rows and stop at the partitions, whose M5 is their own. M6 and M7 cross
# everything, and M8 and M9 carry the supply from the bumps.
# Cut pitches keep the V6 and V8 arrays at the deck's spacing, which pdngen's defaults break.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# The partitions draw their current through M7 and M8 to the M9 straps. In the sign-off run of t27 the drop
# was 3.19% on VDD and 2.61% on VSS, worst at each partition's middle, where the solver puts its current on
# the partition's M5 pins; there each M7 strap carried about 4 mA over up to 12 um to the M8 straps.
# M7 straps at 5.4 um and M8 straps at 12.5 um halve both the share and the distance. M7 carries few
# signals at the top (0.24% of its global-route capacity in run t26), and M8 none.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions joined at their M5 straps
define_pdn_grid -name partitions -macro -cells spm_partition -halo {0 0 0 0} -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M5 M6}

pdngen

# no strap stacks where the engine pins enter
# The M5 straps join the rails with a V2, V3 and V4 stack at every rail, 0.27 um apart, and each stack's M4
# landing blocks three M4 tracks. The two strap pairs within 10.8 um of each end of the die stand across the
# 562 M4 pin wires of the engines, and run t36's first router pass left 954 faults at x below 12 um at the
# west end, in two heaps over the strap pairs at x = 2.4 and 7.8 um. Those stacks are removed over the pins'
# span, with their M3 and M4 landings, so that the rails there are fed from the next strap pair, 13.2 um from
# the die edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set entry [expr { round(10.8 * $dbu) }]
set zones {}
foreach {side x_low x_high} [list west [$die xMin] [expr { [$die xMin] + $entry }] \
                                 east [expr { [$die xMax] - $entry }] [$die xMax]] {
  set y_low {}
  set y_high {}
  foreach term [$block getBTerms] {
    if { [$term getSigType] ne "SIGNAL" || ![string match {*_req_*} [$term getName]] && ![string match {*_rsp_*} [$term getName]] } {
      continue
    }
    set box [[lindex [$term getBPins] 0] getBBox]
    if { [$box xMin] != $x_low && [$box xMax] != $x_high } {
      continue
    }
    set y_low [expr { $y_low eq "" ? [$box yMin] : min($y_low, [$box yMin]) }]
    set y_high [expr { $y_high eq "" ? [$box yMax] : max($y_high, [$box yMax]) }]
  }
  if { $y_low eq "" } {
    error "no engine pins on the $side edge"
  }
  lappend zones [list $side $x_low [expr { $y_low - $dbu }] $x_high [expr { $y_high + $dbu }]]
}
proc strap_stacks { block zone } {
  lassign $zone side x_low y_low x_high y_high
  set stacks {}
  foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if { [$shape xMax] <= $x_low || [$shape xMin] >= $x_high
             || [$shape yMax] <= $y_low || [$shape yMin] >= $y_high } {
          continue
        }
        if { ![$shape isVia] } {
          if { [[$shape getTechLayer] getName] in {M3 M4} } {
            lappend stacks $shape
          }
          continue
        }
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getBlockVia]
        }
        if { [regexp {^VIA(23|34|45)_} [$via getName]] } {
          lappend stacks $shape
        }
      }
    }
  }
  return $stacks
}
foreach zone $zones {
  set stacks [strap_stacks $block $zone]
  foreach shape $stacks {
    odb::dbSBox_destroy $shape
  }
  puts "pdn: [llength $stacks] strap stack shapes removed where the [lindex $zone 0] engine pins enter"
  if { [llength [strap_stacks $block $zone]] > 0 } {
    error "strap stack shapes left where the [lindex $zone 0] engine pins enter"
  }
}

# every instance reaches both supplies
check_power_grid -net VDD
check_power_grid -net VSS

write_db $level_dir/3_pdn.odb
