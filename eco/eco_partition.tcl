source [file dirname [info script]]/../flow/setup.tcl
set ::clock_tree_built 1
set eco_dir $::env(ECO_DIR)
set reports $eco_dir/reports
file mkdir $reports
open_stage $level_dir/final.odb
set_routing_layers -signal M2-M5 -clock M4-M5
set block [ord::get_db_block]
set db [ord::get_db]

# starvation guard on the routed partition
# The gates are written by hand against the nets and registers that the base netlist names at the arbiters and
# the dma queue, which keeps the patch to the guard's own logic. A gate takes a spare of its master beside its
# arbiter where one is left, and is a new cell there otherwise.
set touched {}
set added {}
set used {}
set removed {}
set spares {}
foreach bank {0 1 2 3} {
  dict set spares $bank {}
}
foreach inst [$block getInsts] {
  if { [regexp {^spare_([0-3])_[0-9]+$} [$inst getName] -> bank] } {
    dict lappend spares $bank $inst
  }
}

proc attach { term net } {
  set old [$term getNet]
  if { $old ne "NULL" } {
    dict set ::touched [$old getName] $old
    $term disconnect
  }
  $term connect $net
  dict set ::touched [$net getName] $net
}

proc take_cell { banks master name } {
  foreach bank $banks {
    foreach inst [dict get $::spares $bank] {
      if { [[$inst getMaster] getName] eq $master } {
        dict set ::spares $bank [lsearch -all -inline -not -exact [dict get $::spares $bank] $inst]
        $inst setDoNotTouch 0
        lappend ::used $inst
        return $inst
      }
    }
  }
  if { [[$::db findMaster $master] isSequential] } {
    error "no spare $master is left beside the arbiters of sub-banks $banks"
  }
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation {*}[[$::block findInst spare_tie_[lindex $banks 0]] getLocation]
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

# one gate with output Y, on a net of its own name unless an existing net is given
proc gate { banks master name inputs { output "" } } {
  set inst [take_cell $banks $master $name]
  foreach { pin net } $inputs {
    attach [$inst findITerm $pin] $net
  }
  if { $output eq "" } {
    set output [odb::dbNet_create $::block $name]
  }
  attach [$inst findITerm Y] $output
  puts $::cell_report [format "%-32s %-22s %-12s %s" $name $master [$inst getName] [$output getName]]
  return $output
}

# base net by name, checked against its driver
proc signal { name driver_prefix } {
  set net [$::block findNet $name]
  if { $net eq "NULL" } {
    error "the base netlist has no net $name"
  }
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      if { ![string equal -length [string length $driver_prefix] $driver_prefix [[$term getInst] getName]] } {
        error "net $name is driven by [[$term getInst] getName], not from $driver_prefix"
      }
      return $net
    }
  }
  error "net $name has no driver"
}

proc register { prefix } {
  set found {}
  foreach inst [$::block getInsts] {
    if { [string match "SDFH*" [[$inst getMaster] getName]] && [string first "$prefix\$" [$inst getName]] == 0 } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    error "expected one register named $prefix, found [llength $found]"
  }
  return [lindex $found 0]
}

set cell_report [open $reports/eco_cells.txt w]
puts $cell_report [format "%-32s %-22s %-12s %s" gate master cell output]
remove_fillers
global_route -start_incremental

# core reset at each arbiter, from the buffer tree of reset_n
set reset_tree {}
set pending [list [signal reset_n u_reset_sync/]]
while { [llength $pending] } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend reset_tree $net
  foreach term [$net getITerms] {
    if { [$term isInputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]] } {
      lappend pending [[[$term getInst] findITerm Y] getNet]
    }
  }
}
set reset_low {}
foreach bank {0 1 2 3} {
  set arbiter "g_sub_bank\\\[$bank\\\].u_sub_bank/u_arbiter/"
  set reset NULL
  foreach net $reset_tree {
    foreach term [$net getITerms] {
      if { [string first $arbiter [[$term getInst] getName]] == 0 } {
        set reset $net
      }
    }
  }
  if { $reset eq "NULL" } {
    error "no buffer of reset_n reaches the arbiter of sub-bank $bank"
  }
  dict set reset_low $bank [gate $bank INVx1_ASAP7_75t_R guard_${bank}_reset_low [list A $reset]]
}

# wait count, one for the partition
set queue {g_port\[3\].u_queue/}
set head_valid [signal {head_valid\[3\]} $queue]
set head_write [signal {head_write\[3\]} $queue]
set place_free [signal {place_free\[3\]} $queue]
set head_granted [signal {head_granted\[3\]} ""]

# The walk's grant_stop has no net of its own name. Synthesis named the net after the status bit that also reads it.
set grant_stop [signal {core_read_data\[120\]} u_clear_walk/]
set park_low [[[register ${queue}park] findITerm QN] getNet]
set failed_low [[[register ${queue}hazard_failed] findITerm QN] getNet]
set count {}
set count_low {}
foreach bit {0 1 2} {
  set flop [take_cell {0 1 2 3} SDFHx1_ASAP7_75t_L dma_wait_count_$bit]
  dict set count $bit $flop
  dict set count_low $bit [odb::dbNet_create $block dma_wait_count_not_$bit]
  attach [$flop findITerm QN] [dict get $count_low $bit]
  puts $cell_report [format "%-32s %-22s %-12s %s" dma_wait_count_$bit SDFHx1_ASAP7_75t_L [$flop getName] \
    dma_wait_count_not_$bit]
}

# The scan flops have QN alone, so the gates read the count inverted. The step leaves out head_granted, which
# clears the count whatever the step.
set banks {0 1 2 3}
set not_stopped [gate $banks INVx1_ASAP7_75t_R dma_wait_not_stopped [list A $grant_stop]]
set step [gate $banks AND5x1_ASAP7_75t_R dma_wait_step [list A $head_valid B $park_low C $failed_low \
  D [dict get $count_low 2] E $not_stopped]]
set no_step [gate $banks INVx1_ASAP7_75t_R dma_wait_no_step [list A $step]]
set clear [gate $banks OR2x2_ASAP7_75t_R dma_wait_clear [list A [dict get $reset_low 0] B $head_granted]]
set toggle [gate $banks XOR2x1_ASAP7_75t_R dma_wait_toggle_0 [list A [dict get $count_low 0] B $step]]
set next [gate $banks NOR2x1_ASAP7_75t_R dma_wait_next_0 [list A $toggle B $clear]]
attach [[dict get $count 0] findITerm D] $next
set carry [gate $banks NOR2x1_ASAP7_75t_R dma_wait_carry_1 [list A $no_step B [dict get $count_low 0]]]
set toggle [gate $banks XOR2x1_ASAP7_75t_R dma_wait_toggle_1 [list A [dict get $count_low 1] B $carry]]
set next [gate $banks NOR2x1_ASAP7_75t_R dma_wait_next_1 [list A $toggle B $clear]]
attach [[dict get $count 1] findITerm D] $next
set no_carry [gate $banks OR3x1_ASAP7_75t_R dma_wait_no_carry_2 [list A $no_step B [dict get $count_low 0] \
  C [dict get $count_low 1]]]
set next [gate $banks AOI21x1_ASAP7_75t_R dma_wait_next_2 [list A1 [dict get $count_low 2] A2 $no_carry B $clear]]
attach [[dict get $count 2] findITerm D] $next

# dma_priority is taken apart into its terms, which each arbiter joins with its request in one gate
set full [gate $banks INVx1_ASAP7_75t_SL dma_wait_full [list A [dict get $count_low 2]]]
set write_or_place [gate $banks OR2x2_ASAP7_75t_SL dma_write_or_place [list A $head_write B $place_free]]

# forced win at each arbiter
# The arbiter's grant nets become its round-robin choice, which its next pointer keeps reading, and a twin of
# each driver with the forced win as one input more takes over the old net and every load outside the arbiter.
# A driver left without loads is removed. head_write and place_free arrive late, so the forced win is a single
# fast gate from them. Built from the spares, it cost the state macros' read paths 76 ps at placement estimates.
foreach bank {0 1 2 3} {
  set arbiter "g_sub_bank\\\[$bank\\\].u_sub_bank/u_arbiter/"
  set request [$block findNet "g_sub_bank\\\[$bank\\\].u_sub_bank/request\\\[3\\\]"]
  if { $request eq "NULL" } {
    error "no request net of port 3 at sub-bank $bank"
  }
  set grant {}
  set rotate {}
  foreach port {0 1 2 3} {
    set net [signal "bank_grant\\\[[expr { 4 * $bank + $port }]\\\]" $arbiter]
    dict set grant $port $net
    dict set rotate $port [odb::dbNet_create $block guard_${bank}_rotate_grant_$port]
    foreach term [$net getITerms] {
      if { [string first $arbiter [[$term getInst] getName]] == 0 } {
        attach $term [dict get $rotate $port]
      }
    }
  }
  set terms [list A $full B $write_or_place C $request]
  set not_forced [gate $bank NAND3x1_ASAP7_75t_SL guard_${bank}_not_forced $terms]
  set forced [gate $bank AND3x1_ASAP7_75t_SL guard_${bank}_forced $terms]
  foreach port {0 1 2 3} {
    set driver NULL
    foreach term [[dict get $rotate $port] getITerms] {
      if { [$term isOutputSignal] } {
        set driver [$term getInst]
      }
    }
    set master [[$driver getMaster] getName]
    if { ![regexp {^(NOR2|OA21)(x[0-9]+)_ASAP7_75t_(L|R|SL)$} $master -> function size vt] } {
      error "the grant driver [$driver getName] is a $master, which has no twin here"
    }
    if { $function eq "NOR2" && $port < 3 } {
      set twin [list NOR3${size} {A A B B} C $forced]
    } elseif { $function eq "NOR2" } {
      set twin [list OAI21x1 {A A1 B A2} B $not_forced]
    } elseif { $port < 3 } {
      set twin [list OA211x2 {A1 A1 A2 A2 B B} C $not_forced]
    } else {
      error "the grant driver [$driver getName] of port 3 is a $master, which has no twin here"
    }
    lassign $twin twin_master pins extra_pin extra_net
    set inputs [list $extra_pin $extra_net]
    foreach { pin twin_pin } $pins {
      lappend inputs $twin_pin [[$driver findITerm $pin] getNet]
    }
    gate $bank ${twin_master}_ASAP7_75t_$vt guard_${bank}_grant_$port $inputs [dict get $grant $port]
  }
  set hold [gate $bank NOR2x1_ASAP7_75t_R guard_${bank}_pointer_hold [list A $not_forced B [dict get $rotate 3]]]
  foreach port {0 1 2 3} {
    set net [dict get $rotate $port]
    if { [llength [$net getITerms]] > 1 } {
      continue
    }
    set driver [[lindex [$net getITerms] 0] getInst]
    foreach term [$driver getITerms] {
      if { [$term getNet] ne "NULL" && ![[$term getNet] isSpecial] } {
        dict set touched [[$term getNet] getName] [$term getNet]
      }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
  set move [gate $bank INVx1_ASAP7_75t_R guard_${bank}_pointer_move [list A $hold]]
  set masks 0
  foreach inst [$block getInsts] {
    if { ![regexp {priority_mask\\\[([0-9]+)\\\]\$} [$inst getName] -> bit]
         || [string first $arbiter [$inst getName]] != 0 } {
      continue
    }
    set kept [gate $bank NOR2x1_ASAP7_75t_R guard_${bank}_pointer_kept_$bit \
      [list A [[$inst findITerm QN] getNet] B [dict get $reset_low $bank]]]
    set next [gate $bank AO22x1_ASAP7_75t_R guard_${bank}_pointer_next_$bit \
      [list A1 [[$inst findITerm D] getNet] A2 $move B1 $kept B2 $hold]]
    attach [$inst findITerm D] $next
    incr masks
  }
  if { $masks == 0 } {
    error "no pointer flop in the arbiter of sub-bank $bank"
  }
}
close $cell_report

# wait count on a scan chain
# The three flops go in front of the first pointer flop of sub-bank 0 on its chain. They take that flop's scan
# input net, which may already hold the shift mode's hold buffers, and its scan enable.
set chain_limit 600
set stream [open $level_dir/scan_chains.tsv]
set header [gets $stream]
set rows {}
while { [gets $stream line] >= 0 } {
  if { [llength [split $line \t]] != 6 } {
    error "unreadable line in $level_dir/scan_chains.tsv: $line"
  }
  lappend rows [split $line \t]
}
close $stream
if { $header ne "chain\tposition\tkind\tinstance\tclock\tinverting" } {
  error "$level_dir/scan_chains.tsv starts with an unknown header"
}
set target ""
foreach row $rows {
  if { [string first {g_sub_bank\[0\].u_sub_bank/u_arbiter/priority_mask} [lindex $row 3]] == 0 } {
    set target $row
    break
  }
}
if { $target eq "" } {
  error "no pointer flop of sub-bank 0 on a scan chain"
}
lassign $target chain position kind follower root
set flops 3
foreach row $rows {
  if { [lindex $row 0] == $chain && [lindex $row 2] eq "flop" } {
    incr flops
  }
}
if { $flops > $chain_limit } {
  error "chain $chain would hold $flops flops, more than $chain_limit"
}
set follower [$block findInst $follower]
set scan_in [[$follower findITerm SI] getNet]
set scan_enable [[$follower findITerm SE] getNet]
foreach bit {0 1 2} {
  set flop [dict get $count $bit]
  attach [$flop findITerm SI] $scan_in
  attach [$flop findITerm SE] $scan_enable
  set scan_in [dict get $count_low $bit]
}
attach [$follower findITerm SI] $scan_in

set table [open $eco_dir/scan_chains.tsv w]
puts $table $header
foreach row $rows {
  lassign $row row_chain row_position
  if { $row_chain == $chain && $row_position == $position } {
    foreach bit {0 1 2} {
      puts $table [join [list $chain [expr { $position + $bit }] flop [[dict get $count $bit] getName] $root 1] \t]
    }
  }
  if { $row_chain == $chain && $row_position >= $position } {
    lset row 1 [expr { $row_position + 3 }]
  }
  puts $table [join $row \t]
}
close $table
puts "eco: wait count on chain $chain before [$follower getName], $flops flops"

# new cells placed, the rest held
set held {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && $inst ni $added } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of the touched nets removed
foreach net [dict values $touched] {
  if { [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts [format "eco: %d cells added, %d spares used, %d removed, %d nets to route again" [llength $added] \
  [llength $used] [llength $removed] [dict size $touched]]

# The global router is kept from relieving congestion by its own rip-up, which takes the wires of untouched nets
# near the arbiters, clock nets among them. What congestion the new nets bring is left to the detailed route.
global_route -end_incremental -allow_congestion

# The touched nets are routed in detail by flow/incremental_route.tcl, in a session of its own.
set stream [open $reports/eco_counts.txt w]
puts $stream "cells_added [llength $added]"
puts $stream "spares_used [llength $used]"
puts $stream "cells_removed [llength $removed]"
puts $stream "nets_rerouted [dict size $touched]"
close $stream
write_db $eco_dir/eco_groute.odb
