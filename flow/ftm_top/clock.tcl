# SLEW LIMIT AT THE PARTITION PINS
# The partitions' timing views carry no transition limit on their pins, so
# the resizer left the top's nets into them unrepaired: the first full run
# read 375 pins over the kit's 320 ps at SS, up to 461.7 ps at
# u_migrate/cfg_bucket_mask[9]. The kit's limit is set on the whole design.
set_max_transition 320 [current_design]

# PARTITION CLOCK PINS
# Each partition's clock pin is kept off the tree builder, with the mean
# clock arrival at the partition's registers that its views give at the
# slow and the fast corner.
proc partition_pins_off {} {
  global partition_views partition_pins
  set partition_pins {}
  foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $partition_views $master]} {
      continue
    }
    set views [file dirname [dict get $partition_views $master slow]]
    set latency {}
    foreach corner {slow fast} {
      set file [open $views/${master}_$corner.latency]
      lappend latency [string trim [read $file]]
      close $file
    }
    set pin [$inst findITerm clk]
    $pin disconnect
    lappend partition_pins $pin $latency
  }

  # Lockup latches come off the tree too, see LOCKUP LATCH CLOCKS
  global lockup_latches
  set lockup_latches {}
  foreach inst [[block] getInsts] {
    if {[regexp {^scan_hop\\?\[([0-9]+)\\?\]} [$inst getName] -> hop] && [string match DLL* [[$inst getMaster] getName]]} {
      [$inst findITerm CLK] disconnect
      dict lappend lockup_latches $hop $inst
    }
  }
}

# Each pin gets a buffer of its own beside it. It hangs on the clock port
# until the tree is timed.
proc partition_pins_on {} {
  global partition_pins partition_buffers
  set port_net [[[block] findBTerm clk] getNet]
  set partition_buffers {}
  set index 0
  foreach {pin latency} $partition_pins {
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] partition_clock_buffer_$index]
    set net [odb::dbNet_create [block] partition_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    $pin connect $net
    set pin_box [$pin getBBox]
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    lappend partition_buffers $buffer $pin $latency
    incr index
  }
  lockup_clocks_on
}

# LOCKUP LATCH CLOCKS
# The latches of scan hop N take the clock of u_bankN, which launches into
# them, from a buffer of their own on that partition's pin net. Hung on the
# top's tree they opened about 230 ps (the bank's own insertion delay)
# after the pin, and the half-period path from them into the next
# partition's scan input missed setup by 36 ps at SS on global route.
proc lockup_clocks_on {} {
  global lockup_latches
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  dict for {hop latches} $lockup_latches {
    set source [[[block] findInst u_bank$hop] findITerm clk]
    set sum_x 0
    set sum_y 0
    foreach latch $latches {
      lassign [$latch getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set buffer [odb::dbInst_create [block] $master lockup_clock_buffer_$hop]
    set net [odb::dbNet_create [block] lockup_clock_$hop]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$source getNet]
    [$buffer findITerm Y] connect $net
    foreach latch $latches {
      [$latch findITerm CLK] connect $net
    }
    $buffer setLocation [expr {$sum_x / [llength $latches]}] [expr {$sum_y / [llength $latches]}]
    $buffer setPlacementStatus PLACED
  }
  puts "Lockup latches on [dict size $lockup_latches] partition clock pins"
}

# CLOCK TRUNK
# The clock port stands at the south edge, up to 412 um from the far
# banks' clock pins, and pins fed from the port one by one shared nothing
# but the port. A trunk of repeaters instead runs from the port to a tap
# among the banks' clock pins in the crossbar column, and every partition
# pin and the top's root buffer are fed from the tap, so that the trunk is
# common to every clock path.
proc partition_balance {} {
  global partition_buffers
  set port_net [[[block] findBTerm clk] getNet]
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
        && ![string match partition_clock_buffer_* [$inst getName]]} {
      set root_buffer $inst
    }
  }

  # The tree builder reaches its root over wire repeaters from the port.
  # They are removed, since the root is fed from the tap.
  set chain {}
  while 1 {
    set loads {}
    foreach iterm [[[$root_buffer findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
      break
    }
    lappend chain $root_buffer
    set root_buffer [lindex $loads 0]
  }
  [$root_buffer findITerm A] disconnect
  foreach inst $chain {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  puts "Root buffer [$root_buffer getName], [llength $chain] repeaters ahead of it removed"

  # Tap at the mean of the banks' clock pins
  set sum_x 0
  set sum_y 0
  set count 0
  foreach {buffer pin latency} $partition_buffers {
    if {[[[$pin getInst] getMaster] getName] eq "ftm_bank"} {
      set box [$pin getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  set tap_x [expr {$sum_x / $count}]
  set tap_y [expr {$sum_y / $count}]
  set tap [odb::dbInst_create [block] [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clock_tap]
  set tap_net [odb::dbNet_create [block] clock_tap_net]
  $tap_net setSigType CLOCK
  [$tap findITerm Y] connect $tap_net
  $tap setLocation $tap_x $tap_y
  $tap setPlacementStatus PLACED
  set port_box [[[block] findBTerm clk] getBBox]
  feed $tap $port_net [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {([$port_box yMin] + [$port_box yMax]) / 2}] 100.0
  # The branches from the tap take a repeater every clock_branch_spacing
  # um (settings).
  #
  # A partition in clock_trunk_fed (settings) is fed from the trunk's last
  # repeater ahead of the tap instead. The migration partition's pin lies
  # some 250 um back from the tap towards the clock port, and on the sixth
  # pass's routed top its registers came 29 to 40 ps (SS) and 20 to 28 ps
  # (FF) later than this stage's estimate, most of it on the branch's long
  # middle hop (record "Sixth pass"). Its wire scales less from SS to FF
  # than cells do, so the partition stood later against the top's flops at
  # FF than at SS, where the stream inputs need it earlier at FF for hold
  # (record "Seventh pass"). From the trunk the branch is some 170 um, and
  # the balance below makes up the rest of its delay with buffers beside
  # the pin.
  global clock_branch_spacing clock_trunk_fed
  set trunk_net [[$tap findITerm A] getNet]
  set trunk_driver ""
  foreach iterm [$trunk_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set trunk_driver [$iterm getInst]
    }
  }
  if {$trunk_driver eq "" || ![string match clock_tap_repeater* [$trunk_driver getName]]} {
    error "no trunk repeater drives the clock tap"
  }
  lassign [$trunk_driver getLocation] trunk_x trunk_y
  foreach {buffer pin latency} $partition_buffers {
    if {[[[$pin getInst] getMaster] getName] in $clock_trunk_fed} {
      puts "[[$pin getInst] getName] fed from the trunk at [$trunk_driver getName]"
      feed $buffer $trunk_net $trunk_x $trunk_y $clock_branch_spacing
    } else {
      feed $buffer $tap_net $tap_x $tap_y $clock_branch_spacing
    }
  }
  feed $root_buffer $tap_net $tap_x $tap_y $clock_branch_spacing
  detailed_placement

  # PARTITION BALANCE
  # The partitions' registers sit some 250 to 400 ps behind their clock
  # pins, so buffers go ahead of the top's root buffer or of a pin buffer,
  # one a round, until the top's flops and every partition's registers come
  # within 20 ps of the latest of them. A buffer adds about 25 ps, so a
  # group closer than 20 ps is left as it is, or the latest would keep
  # moving.
  #
  # The third pass balanced at SS only. The partitions' trees and the wire
  # of their pin feeds scale less from SS to FF than the top's tree of
  # cells, so at FF the migration partition's registers sat 88 ps behind
  # the top's flops, and hold into it from the stream ports could not be
  # buffered within the setup window at SS. Each group is now judged by a
  # mix of its SS arrival and its FF arrival scaled to SS by the top's own
  # tree (clock_balance_fast_weight, 0 for SS alone, 1 for FF alone).
  global clock_balance_fast_weight
  set weight $clock_balance_fast_weight
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  for {set round 0} {$round < 30} {incr round} {
    estimate_parasitics -placement
    set sum_slow 0.0
    set sum_fast 0.0
    set count 0
    foreach inst [[block] getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        set pin [get_pins [$inst getName]/CLK]
        set sum_slow [expr {$sum_slow + [get_property $pin arrival_max_rise]}]
        set sum_fast [expr {$sum_fast + [get_property $pin arrival_min_rise]}]
        incr count
      }
    }
    set top_slow [expr {$sum_slow / $count}]
    set top_fast [expr {$sum_fast / $count}]
    set scale [expr {$top_slow / $top_fast}]
    set top [expr {(1.0 - $weight) * $top_slow + $weight * $scale * $top_fast}]
    set delayed 0
    set arrivals {}
    set metrics {}
    set latest $top
    foreach {buffer pin latency} $partition_buffers {
      set clock_pin [get_pins [[$pin getInst] getName]/clk]
      set slow [expr {[get_property $clock_pin arrival_max_rise] + [lindex $latency 0]}]
      set fast [expr {[get_property $clock_pin arrival_min_rise] + [lindex $latency 1]}]
      set metric [expr {(1.0 - $weight) * $slow + $weight * $scale * $fast}]
      lappend arrivals [format "%s %.1f / %.1f" [[$pin getInst] getName] [expr {$slow - $top_slow}] [expr {$fast - $top_fast}]]
      lappend metrics $metric
      set latest [expr {max($latest, $metric)}]
    }
    foreach {buffer pin latency} $partition_buffers metric $metrics {
      if {$metric <= $latest - 20.0} {
        delay_input $buffer $master "[$buffer getName]_delay$round"
        incr delayed
      }
    }
    if {$top <= $latest - 20.0} {
      delay_input $root_buffer $master "clock_root_delay$round"
      incr delayed
    }
    puts [format "Top flops at %.1f / %.1f ps (SS / FF); partition registers from them at %s ps; %d buffers added" \
      $top_slow $top_fast [join $arrivals {, }] $delayed]
    if {$delayed == 0} {
      break
    }
  }
  detailed_placement
}

# A buffer placed at an instance's input A, ahead of what fed it
proc delay_input {inst master name} {
  set input [$inst findITerm A]
  set feed [$input getNet]
  set delay [odb::dbInst_create [block] $master $name]
  set net [odb::dbNet_create [block] ${name}_net]
  $net setSigType CLOCK
  [$delay findITerm A] connect $feed
  [$delay findITerm Y] connect $net
  $input disconnect
  $input connect $net
  lassign [$inst getLocation] x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
}

# Repeaters from a point on a net to a buffer's input, the first at the point
proc feed {buffer feed from_x from_y spacing} {
  lassign [$buffer getLocation] x y
  set length [ord::dbu_to_microns [expr {abs($x - $from_x) + abs($y - $from_y)}]]
  set repeaters [expr {int($length / $spacing) + 1}]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  for {set index 0} {$index < $repeaters} {incr index} {
    set share [expr {double($index) / $repeaters}]
    set name "[$buffer getName]_repeater$index"
    set repeater [odb::dbInst_create [block] $master $name]
    set net [odb::dbNet_create [block] ${name}_net]
    $net setSigType CLOCK
    [$repeater findITerm A] connect $feed
    [$repeater findITerm Y] connect $net
    $repeater setLocation [expr {round($from_x + $share * ($x - $from_x))}] [expr {round($from_y + $share * ($y - $from_y))}]
    $repeater setPlacementStatus PLACED
    set feed $net
  }
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $feed
  puts [format "[$buffer getName] fed over %d repeaters, %.0f um" $repeaters $length]
}
