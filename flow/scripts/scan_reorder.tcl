# SCAN REORDER
# Each chain keeps its flops, but they are restitched in order of falling
# clock arrival, leaf net by leaf net, so that a shift path never runs from
# an early clock into a later one. Within a leaf net the order is by
# location along the chain's old course.

# Loads of a net, seen through the buffers that repair adds and the
# lockup latches
proc chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|DLL)} $master]} {
      # A lockup latch between partitions passes the chain on like a buffer
      set output [[$inst findITerm [expr {[string match DLL* $master] ? "Q" : "Y"}]] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[chain_loads $output]
      }
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}

proc chain_flops {chain} {
  set net [[[block] findBTerm "scan_in\[$chain\]"] getNet]
  set head $net
  set flops {}
  while {$net ne "NULL"} {
    set next "NULL"
    foreach load [chain_loads $net] {
      if {[string match *dbBTerm* $load]} {
        continue
      }
      set inst [$load getInst]
      set pin [[$load getMTerm] getName]
      if {$pin eq "SI"} {
        if {![llength $flops]} {
          # The chain starts behind whatever feeds its first flop now,
          # the port buffer included.
          set head [$load getNet]
        }
        lappend flops $inst
        set next [[$inst findITerm QN] getNet]
        break
      }
      if {[[$inst getMaster] isBlock] && $pin eq "scan_in\[$chain\]"} {
        if {[llength $flops]} {
          error "scan chain $chain passes a partition after its own flops"
        }
        set next [[$inst findITerm "scan_out\[$chain\]"] getNet]
        set head $next
        break
      }
    }
    set net $next
  }
  return [list $head $flops]
}

proc remove_dead_buffers {} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [[block] getInsts] {
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
          odb::dbNet_destroy $output
        }
        incr removed
        set again 1
      }
    }
  }
  return $removed
}

proc reorder_scan_chains {chains} {
  for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [chain_flops $chain] head flops
    set scan_out [[block] findBTerm "scan_out\[$chain\]"]

    # Leaf nets by falling mean arrival
    set leaves {}
    set position 0
    foreach flop $flops {
      set clock [[$flop findITerm CLK] getNet]
      set arrival [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]
      dict lappend leaves [$clock getName] [list $flop $arrival $position]
      incr position
    }
    set ranked {}
    dict for {name members} $leaves {
      set sum 0.0
      foreach member $members {
        set sum [expr {$sum + [lindex $member 1]}]
      }
      lappend ranked [list $name [expr {$sum / [llength $members]}]]
    }
    set order {}
    foreach leaf [lsort -real -decreasing -index 1 $ranked] {
      foreach member [lsort -integer -index 2 [dict get $leaves [lindex $leaf 0]]] {
        lappend order [lindex $member 0]
      }
    }

    set previous $head
    foreach flop $order {
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    # The port buffer, if any, stays in front of the port and takes the
    # new last flop.
    set port_driver [[$scan_out getNet] getFirstOutput]
    if {$port_driver ne "NULL" && [string match output* [[$port_driver getInst] getName]]} {
      set port_input [[$port_driver getInst] findITerm A]
      $port_input disconnect
      $port_input connect $previous
      puts "Scan chain $chain: [llength $order] flops on [dict size $leaves] leaf nets"
      continue
    }
    # A net left behind keeps the port's name, and the netlist would then
    # join it to the port.
    set old [$scan_out getNet]
    $scan_out disconnect
    if {$old ne "NULL" && $old ne $previous && [$old getName] eq [$scan_out getName]} {
      $old rename "scan_chain_${chain}_head"
    }
    $scan_out connect $previous
    puts "Scan chain $chain: [llength $order] flops on [dict size $leaves] leaf nets"
  }
  puts "Removed [remove_dead_buffers] buffers left without loads"
}
