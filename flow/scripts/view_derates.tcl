# DERATED CHECKS OF A TIMING VIEW
# write_timing_model leaves the SDC's timing derates out of the setup and
# hold arcs it writes: the migration partition's view came out the same to
# the last digit with the derates of its SDC and with none (record "Seventh
# pass"). A partition's own sign-off and flat timing take the data path late
# and the capture clock early for setup, and the other way for hold, so the
# top, timing on the views, saw each input pin's window wider than it is:
# u_migrate's exp_ready passed with +8.6 ps of setup at SS on the views and
# missed by 24.0 ps in flat timing on the same layouts.
#
# Each arc is therefore taken again from the session's own timer, with the
# derates on: for every edge at every input pin but the clock, the worst
# path from the pin gives the data delay behind it, the capture clock's
# delay and the register's setup or hold time. The setup arc is data plus
# setup less clock, the hold arc clock plus hold less data. An arc without
# a constrained path keeps the model's figure.

# {pin {setup {rise fall} hold {rise fall}}} for the session's input ports
proc derated_checks {} {
  set checks {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach {check side} {setup max hold min} {
      foreach edge {rise fall} {
        set ends [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} {
          continue
        }
        set end [lindex $ends 0]
        if {[$end is_unconstrained] || ![$end is_check]} {
          continue
        }
        set start [[$end path] start_path]
        set data [expr {[sta::time_sta_ui [$end data_arrival_time]] - [sta::time_sta_ui [$start arrival]]}]
        set clock [sta::time_sta_ui [$end target_clk_delay]]
        set margin [sta::time_sta_ui [$end margin]]
        if {$check eq "setup"} {
          set arc [expr {$data + $margin - $clock}]
        } else {
          set arc [expr {$clock + $margin - $data}]
        }
        dict set checks $name $check $edge $arc
      }
    }
  }
  return $checks
}

# Writes the derated arcs into a Liberty file from write_timing_model, in
# its own layout: pin group, then timing groups of type setup_rising or
# hold_rising, each with a scalar rise_constraint and fall_constraint.
proc apply_derated_checks {file checks} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set pin ""
  set type ""
  set edge ""
  set changed 0
  set widened {setup 0.0 hold 0.0}
  set written {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
      set type ""
    } elseif {[regexp {^\s*timing_type : (setup|hold)_rising;} $line -> check]} {
      set type $check
    } elseif {[regexp {^\s*timing_type :} $line]} {
      set type ""
    } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> constraint]} {
      set edge $constraint
    } elseif {$type ne "" && $edge ne "" && [regexp {^(\s*)values\("(-?[0-9.eE+-]+)"\);\s*$} $line -> indent model]
              && [dict exists $checks $pin $type $edge]} {
      set arc [dict get $checks $pin $type $edge]
      # Derates only widen the window; a smaller figure means the timer
      # took another path than the model, and the model's stands.
      if {$arc > $model} {
        set line [format {%svalues("%.5f");} $indent $arc]
        dict set widened $type [expr {max([dict get $widened $type], $arc - $model)}]
        incr changed
      }
      set edge ""
    }
    lappend written $line
  }
  if {![dict size $checks] || $changed == 0} {
    error "derated checks: [dict size $checks] pins timed, $changed arcs changed in $file"
  }
  set channel [open $file w]
  puts -nonewline $channel [join $written \n]
  close $channel
  puts [format "Derated checks: %d arcs of %d pins in %s, setup widened by up to %.1f ps, hold by up to %.1f ps" \
    $changed [dict size $checks] [file tail $file] [dict get $widened setup] [dict get $widened hold]]
}
