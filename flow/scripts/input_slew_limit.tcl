# INPUT SLEW LIMIT OF A TIMING VIEW
# write_timing_model gives each input scalar setup and hold arcs, taken
# with an ideal transition at the pin (the SDC is read without the input
# driver), and no transition limit. The top's resizer therefore held the
# partitions' pins to the kit's 320 ps only, and the top could reach a pin
# through an x1 inverter: on the sixth pass's layouts, u_migrate's
# cfg_age_threshold[10] saw 170.6 ps at the pin at SS, the partition's hold
# buffer behind it took 149.5 ps where it takes 92 ps on a sharp edge, and
# the partition's side of that path came to 316.1 ps in flat timing against
# its 315.3 ps share, though its own sign-off, on a BUFx4 driver, passed it
# (record "Seventh pass"). Every input pin but the clock now carries a
# transition limit, so that the top's repair keeps its edges sharp.
#
# 90 ps is the limit at SS. In the sixth pass's flat timing at SS, 291 of
# u_bank0's 397 inputs reached their first cell in under 60 ps, and the
# inputs of u_migrate's cfg_ and mrsp_ groups in up to 242 ps. The typical
# and fast views take the same figure, which their faster edges meet with
# room.
set input_slew_limit 90

proc limit_input_slew {file limit} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set written {}
  set added 0
  set inputs 0
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    lappend written $line
    if {![regexp {^(\s*)direction : input;\s*$} $line -> indent]} {
      continue
    }
    # A bus group's own direction line stands after its bus_type; each bit
    # has a pin group of its own, which takes the limit.
    if {![regexp {^\s*pin\(} [lindex $lines [expr {$index - 1}]]]} {
      continue
    }
    incr inputs
    if {[regexp {^\s*clock : true;} [lindex $lines [expr {$index + 1}]]]} {
      continue
    }
    lappend written "${indent}max_transition : $limit;"
    incr added
  }
  if {$added == 0 || $added != $inputs - 1} {
    error "input slew limit: $added limits for $inputs input pins (one of them the clock) in $file"
  }
  set channel [open $file w]
  puts -nonewline $channel [join $written \n]
  close $channel
  puts "Input slew limit of $limit ps on $added input pins of $file"
}
