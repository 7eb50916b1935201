source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
set database $::env(SCAN_DATABASE)
set out $::env(SCAN_OUT)
read_db $database

# NETLIST
# Without physical-only cells, which have no model
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lsearch -all -not -regexp [lmap mterm [$master getMTerms] {$mterm getSigType}] {^(POWER|GROUND)$}]
    if {[llength $signals] == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/$level.v

# The ECO's SLVT twins need their library's models too.
source $root/flow/scripts/vt_swap.tcl
lappend libraries {*}[slvt_libraries $tag]
set file [open $out/$level.libraries w]
foreach library $libraries {
  if {[string match */asap7sc7p5t_* $library]} {
    puts $file $library
  }
}
close $file

# PARTITION CHAINS
set partition_chains {}
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock] || [dict exists $partition_chains $master]} {
    continue
  }
  if {[string match fakeram* $master]} {
    continue
  }
  set file [open $out/$master.chains]
  while {[gets $file line] >= 0} {
    lassign $line chain flops inversions
    dict set partition_chains $master $chain [list $flops $inversions]
  }
  close $file
}

# CHAIN TRACE
# Backwards from scan_out, since every net has one driver
set scan_flops {}
foreach inst [[block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set segments_used {}
set broken 0
set chains 0
while {[[block] findBTerm "scan_out\[$chains\]"] ne "NULL"} {
  incr chains
}
set expect [open $out/$level.chains w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in [[block] findBTerm "scan_in\[$chain\]"]
  set net [[[block] findBTerm "scan_out\[$chain\]"] getNet]
  set flops 0
  set inversions 0
  set inverters 0
  set buffers 0
  set lockups 0
  set partitions {}
  set problem ""
  set seen {}
  while {$problem eq ""} {
    if {$net eq "NULL"} {
      set problem "reaches an unconnected pin"
      break
    }
    if {$scan_in ne "NULL" && [$scan_in getNet] eq $net} {
      break
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set problem "reaches input port [$bterm getName] on net [$net getName]"
      }
    }
    if {$problem ne ""} {
      break
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] != 1} {
      set problem "net [$net getName] has [llength $drivers] drivers"
      break
    }
    set driver [lindex $drivers 0]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {[dict exists $seen $inst]} {
      set problem "loops back to [$inst getName]"
      break
    }
    dict set seen $inst 1
    if {[string match SDFH* $master] && $pin eq "QN"} {
      incr flops
      incr inversions
      dict incr scan_flops [$inst getName]
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
      incr inverters
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(BUF|HB[0-9])} $master]} {
      incr buffers
      set net [[$inst findITerm A] getNet]
    } elseif {[string match DLL* $master] && $pin eq "Q"} {
      incr lockups
      set net [[$inst findITerm D] getNet]
    } elseif {[dict exists $partition_chains $master] && [regexp {^scan_out\[([0-9]+)\]$} $pin -> inner]} {
      lassign [dict get $partition_chains $master $inner] inner_flops inner_inversions
      if {$inner_flops < 0} {
        set problem "passes the broken chain $inner of [$inst getName]"
        break
      }
      incr flops $inner_flops
      incr inversions $inner_inversions
      dict lappend segments_used "[$inst getName] $inner" $chain
      lappend partitions "[$inst getName]:$inner"
      set net [[$inst findITerm "scan_in\[$inner\]"] getNet]
    } else {
      set problem "stops at [$inst getName]/$pin ($master)"
    }
  }

  if {$problem eq "" && $flops == 0} {
    set problem "holds no scan flop"
  }
  if {$problem ne ""} {
    puts "TRACE chain $chain: broken after $flops flops, $problem"
    puts $expect "$chain -1 0"
    incr broken
    continue
  }
  set through [expr {[llength $partitions] ? ", through [join [lreverse $partitions] { }]" : ""}]
  puts "TRACE chain $chain: $flops flops, $inverters inverters, $buffers buffers, $lockups lockup latches$through"
  puts $expect "$chain $flops $inversions"
}
close $expect

# COVERAGE
set strays 0
dict for {name count} $scan_flops {
  if {$count != 1} {
    incr strays
    if {$strays <= 5} {
      puts "TRACE flop $name is on $count chains"
    }
  }
}
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $partition_chains $master]} {
    continue
  }
  foreach inner [dict keys [dict get $partition_chains $master]] {
    set users [expr {[dict exists $segments_used "[$inst getName] $inner"] ? [llength [dict get $segments_used "[$inst getName] $inner"]] : 0}]
    if {$users != 1} {
      incr strays
      puts "TRACE chain $inner of [$inst getName] is on $users chains"
    }
  }
}

# PORT NAMES
# A net that keeps a port's name after the port has moved to another net is
# written as that port, which joins the two nets in the netlist.
set clashes 0
foreach bterm [[block] getBTerms] {
  set net [[block] findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    incr clashes
    puts "TRACE net [$net getName] is not on port [$bterm getName] but takes its name in the netlist"
  }
}

puts "TRACE [dict size $scan_flops] scan flops, $broken broken chains, $strays flops or partition chains not on exactly one chain, $clashes nets named after another net's port"
if {$broken || $strays || $clashes} {
  puts "TRACE FAIL"
} else {
  puts "TRACE PASS"
}
