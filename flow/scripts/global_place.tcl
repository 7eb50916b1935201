source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
open_stage 7_pdn

# GLOBAL PLACEMENT
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
global_placement -density $place_density -pad_left 1 -pad_right 1

# SCAN STITCH
# Flops are cut into as many vertical bands as there are chains, and each
# chain runs down its band, to end near the south and port edges. A level's
# own flops go at the end of whatever already drives its scan output (the
# partitions' chains in the top), or start at its scan input where that
# output is tied off. SDFH has only QN, so every stage inverts the data.
proc tied_off {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

set flops {}
foreach inst [[block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($scan_chains)))}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set band [lsort -integer -decreasing -index 2 [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]]
  set scan_in [[block] findBTerm "scan_in\[$chain\]"]
  set scan_out [[block] findBTerm "scan_out\[$chain\]"]
  set previous [$scan_out getNet]
  if {$previous ne "NULL"} {
    $scan_out disconnect
  }
  if {$previous eq "NULL" || [tied_off $previous]} {
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create [block] "scan_in_$chain"]
      $scan_in connect $previous
    }
  }
  foreach flop $band {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $scan_out connect $previous
  puts "Scan chain $chain: [llength $band] flops"
}

# Tie cells left driving nothing once the scan outputs are stitched
foreach inst [[block] getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
      puts "Removing unused tie cell [$inst getName]"
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
    break
  }
}

# DESIGN REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap -repair_tns 0 -setup_margin 0

# Repair buffers come without supplies
global_connect

save_stage 8_global_place
