# fails: chain 3
set block [ord::get_db_block]

# the net that holds the next SI pin: a breadth-first search through the buffers and inverters that repair
# put on a chain's nets, since a flop's QN also drives its functional loads
proc through_buffers { net } {
  set queue [list $net]
  set seen {}
  while { [llength $queue] > 0 && [llength $seen] < 200 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend seen $net
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getName] eq "SI" } {
        return $net
      }
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]] } {
        set next [[[$iterm getInst] findITerm Y] getNet]
        if { $next ne "NULL" && [lsearch -exact $seen $next] < 0 } {
          lappend queue $next
        }
      }
    }
  }
  return $net
}

# follow chain 3 for 200 flops and leave the next SI open
set net [[$block findBTerm {scan_in[3]}] getNet]
for { set step 0 } { $step <= 200 } { incr step } {
  set net [through_buffers $net]
  set flop NULL
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] eq "SI" } {
      set flop [$iterm getInst]
    }
  }
  if { $flop eq "NULL" } {
    error "chain 3 ends after $step flops"
  }
  set net [[$flop findITerm QN] getNet]
}
[$flop findITerm SI] disconnect
