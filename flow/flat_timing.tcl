set root $::env(PROJECT_ROOT)
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set tag [dict get {slow SS fast FF} $corner]

# INPUTS
set folders [dict create \
  ftm_top $::env(FLAT_TOP) \
  ftm_bank $::env(FLAT_BANK) \
  ftm_migrate $::env(FLAT_MIGRATE)]
set netlist_levels {ftm_bank ftm_migrate ftm_top}
set spef_paths {ftm_top {{}} ftm_bank {u_bank0 u_bank1 u_bank2 u_bank3} ftm_migrate {u_migrate}}
set partitions {u_bank0 ftm_bank u_bank1 ftm_bank u_bank2 ftm_bank u_bank3 ftm_bank u_migrate ftm_migrate}
set ram_cells {fakeram_256x128 fakeram_256x64 fakeram7_64x256}
set unannotated_limit $::env(FLAT_UNANNOTATED)
if {[info exists ::env(FLAT_CASE)]} {
  source $::env(FLAT_CASE)
}

set out $::env(FLAT_OUT)
file mkdir $out
set report [open $out/${corner}_$mode.rpt w]

proc note {line} {
  puts $::report $line
  puts $line
}

# A fault that leaves nothing to time stops the session at once. One that
# leaves part of the design untimed is reported, and the session still
# gives its table before it fails. An ERROR exits 4 and a disagreement 3,
# so that neither is taken for a Tcl error, which makes sta exit 1.
proc stop {reason} {
  note "ERROR $reason"
  note "flat timing $::corner $::mode: ERROR"
  close $::report
  exit 4
}

set errors {}
proc defer {reason} {
  note "ERROR $reason"
  lappend ::errors $reason
}

note "Flat timing of ftm_top, corner $corner ($tag), mode $mode"
dict for {level folder} $folders {
  note "  $level from $folder"
}

# FILES
set libraries {}
foreach name {AO_LVT_${tag}_nldm_211120.lib.gz INVBUF_LVT_${tag}_nldm_220122.lib.gz
  OA_LVT_${tag}_nldm_211120.lib.gz SEQ_LVT_${tag}_nldm_220123.lib SIMPLE_LVT_${tag}_nldm_211120.lib.gz
  AO_SLVT_${tag}_nldm_211120.lib.gz INVBUF_SLVT_${tag}_nldm_220122.lib.gz OA_SLVT_${tag}_nldm_211120.lib.gz
  SEQ_SLVT_${tag}_nldm_220123.lib SIMPLE_SLVT_${tag}_nldm_211120.lib.gz} {
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_[subst $name]
}
# The SRAM views are typical only and serve both corners.
foreach ram $ram_cells {
  lappend libraries $platform/lib/NLDM/$ram.lib
}
set files $libraries
foreach level $netlist_levels {
  lappend files [dict get $folders $level]/layout/final.v
}
dict for {level paths} $spef_paths {
  lappend files [dict get $folders $level]/parasitics/$tag.spef
}
foreach level {ftm_top ftm_bank ftm_migrate} {
  lappend files $root/constraints/$level.sdc
}
set missing [lmap file $files {expr {[file exists $file] ? [continue] : $file}}]
if {[llength $missing]} {
  stop "missing [join $missing {, }]"
}

# LIBRARIES
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}

# NETLISTS
# Physical cells are left out of the sign-off netlist, so every instance
# must find a Liberty cell or a module.
foreach level $netlist_levels {
  read_verilog [dict get $folders $level]/layout/final.v
}
sta::redirect_string_begin
set failed [catch {link_design -no_black_boxes ftm_top} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$failed} {
  stop "ftm_top does not link: [string trim $message]"
}
set warnings [regexp -all -line -inline {^Warning.*$} $text]
if {[llength $warnings]} {
  stop "ftm_top does not link cleanly, [llength $warnings] warnings, first: [lindex $warnings 0]"
}
set cells [llength [get_cells -hierarchical *]]
note "Linked: $cells instances"

# A net with two drivers is a short in the written netlist, which flat timing
# would take as it stands.
set shorted {}
foreach net [get_nets -hierarchical *] {
  if {[llength [sta::net_driver_pins $net]] > 1} {
    lappend shorted [get_full_name $net]
  }
}
if {[llength $shorted]} {
  stop "[llength $shorted] nets with more than one driver: [lrange $shorted 0 7]"
}

# PARASITICS
# A pin or net of the SPEF that the netlist lacks means the two do not
# belong together.
proc read_parasitics {file path} {
  set options {}
  if {$path ne ""} {
    set options [list -path $path]
  }
  sta::redirect_string_begin
  set failed [catch {read_spef {*}$options $file} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    stop "$file: $message"
  }
  set lost [regexp -all -line {not found} $text]
  if {$lost} {
    stop "$file: $lost names not found in the netlist"
  }
}

dict for {level paths} $spef_paths {
  foreach path $paths {
    read_parasitics [dict get $folders $level]/parasitics/$tag.spef $path
  }
}

# CONSTRAINTS
# The top's SDC is read as sign-off reads it, with scan_en fixed by the mode
# and the port budgets counted from the mean clock arrival on the tree.
set ::env(SIGNOFF_MODE) $mode
unset -nocomplain ::env(FTM_SCAN_ENABLE_FREE) ::env(FTM_TIMING_VIEW)
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $root/constraints/ftm_top.sdc} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$failed} {
  stop "ftm_top.sdc: $message"
}
if {[regexp -all -line {^Warning} $text]} {
  stop "ftm_top.sdc: [regexp -all -line {^Warning} $text] warnings"
}
set_propagated_clock [all_clocks]

# SHIFT MODE
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so
# with scan_en fixed at the port every register behind a clock gate went
# untimed (the first flat run ended in ERROR here). The scan flops' own
# SE pins take the case instead, and the gates' SE stays free, so that
# their clocks pass as through any enabled gate. Shift paths are then the
# scan flops' SI paths, as in the mode's definition.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_enables {}
  foreach cell [get_cells -hierarchical *] {
    if {[string match SDFH* [get_property $cell ref_name]]} {
      lappend scan_enables [get_pins [get_full_name $cell]/SE]
    }
  }
  if {![llength $scan_enables]} {
    stop "no scan flop found for mode shift"
  }
  set_case_analysis 1 $scan_enables
  note "Mode shift: scan_en held at 1 on [llength $scan_enables] scan flops' SE pins, clock gates' SE free"
}

# FUNCTIONAL MODE
# scan_en = 0 from the top's SDC does reach every scan flop's SE pin through
# the port buffers and partition pins (checked here), and it disables the
# SDFH cells' SI setup and hold arcs conditioned on SE ("D*SE", "!D*SE").
# But the ASAP7 Liberty gives SI a third, unconditional pair as well, and no
# test_cell, and OpenSTA drops such a default arc only when a conditional
# one is held at 1, never when all are held at 0. So SI stayed an endpoint,
# and the chains (the top's scan inputs into the banks' SI) were timed at
# the functional period. With SE at 0 SI is not captured, so its checks are
# disabled on the scan flops. An SE pin that the case did not reach would
# be held at 0 here and counted.
if {$mode eq "func"} {
  set scan_flops {}
  set unheld {}
  foreach cell [get_cells -hierarchical *] {
    if {[string match SDFH* [get_property $cell ref_name]]} {
      lappend scan_flops $cell
      set enable [get_pins [get_full_name $cell]/SE]
      if {[sta::pin_sim_logic_value $enable] ne "0"} {
        lappend unheld $enable
      }
    }
  }
  if {![llength $scan_flops]} {
    stop "no scan flop found for mode func"
  }
  if {[llength $unheld]} {
    set_case_analysis 0 $unheld
  }
  set_disable_timing -from CLK -to SI $scan_flops
  note "Mode func: scan_en 0 reached [expr {[llength $scan_flops] - [llength $unheld]}] of [llength $scan_flops] scan flops' SE pins[expr {[llength $unheld] ? ", held at 0 on the others: [lmap pin [lrange $unheld 0 3] {get_full_name $pin}]" : ""}]; their SI checks disabled"
}

# The output loads came after the parasitics and are only timed right once
# the SPEF is read again. The top's file alone would drop the partitions'
# half of every net that crosses a pin, so all are read again.
dict for {level paths} $spef_paths {
  foreach path $paths {
    read_parasitics [dict get $folders $level]/parasitics/$tag.spef $path
  }
}

# ANNOTATION
# Drivers without a load (dummy clock loads, unused input bits) need no
# parasitics, so only loaded drivers count.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set unannotated {}
foreach line [split $text \n] {
  if {![regexp {^ (\S.*)$} $line -> name]} {
    continue
  }
  set pin [lindex [get_pins -quiet $name] 0]
  if {$pin ne ""} {
    set net [$pin net]
  } else {
    set net [lindex [get_nets -quiet $name] 0]
  }
  if {$net ni {"" NULL} && [llength [sta::net_load_pins $net]]} {
    lappend unannotated $name
  }
}
note "Parasitics: [llength $unannotated] loaded drivers without full annotation (limit $unannotated_limit)"
if {[llength $unannotated] > $unannotated_limit} {
  stop "[llength $unannotated] loaded drivers not fully annotated, over the limit of $unannotated_limit: [lrange $unannotated 0 7]"
}

# PARTITION BUDGETS
# Each partition's SDC is run in a scratch interpreter that records what it
# sets on every port, so the budgets are read from the file that set them.
proc partition_budgets {level inputs outputs} {
  set sdc [interp create]
  $sdc eval {
    rename source source_constraints
    proc source {args} {}
    proc unknown {args} {}
    proc at_mean_arrival {clock} { return [list -clock $clock] }
    proc create_clock {args} {
      set ::recorded_period [lindex $args [expr {[lsearch $args -period] + 1}]]
      set ::recorded_clock_ports [lindex $args end]
    }
    proc set_clock_uncertainty {args} {
      set ::recorded_uncertainty([string trimleft [lindex $args 0] -]) [lindex $args 1]
    }
    proc all_inputs {args} {
      if {"-no_clocks" in $args} {
        return [lmap port $::recorded_inputs {expr {$port in $::recorded_clock_ports ? [continue] : $port}}]
      }
      return $::recorded_inputs
    }
    proc all_outputs {args} { return $::recorded_outputs }
    proc get_ports {patterns} {
      set found {}
      foreach pattern $patterns {
        set pattern [string map {[ \\[ ] \\]} $pattern]
        lappend found {*}[lsearch -all -inline [concat $::recorded_inputs $::recorded_outputs] $pattern]
      }
      return $found
    }
    proc port_delay {direction arguments} {
      set values {}
      set sides {}
      for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -- $word {
          -clock - -reference_pin { incr index }
          -max - -min { lappend sides [string trimleft $word -] }
          default {
            # A negative delay is a value, not an option.
            if {![string match -* $word] || [string is double -strict $word]} {
              lappend values $word
            }
          }
        }
      }
      lassign $values delay ports
      if {![llength $sides]} {
        set sides {max min}
      }
      foreach port $ports {
        foreach side $sides {
          dict set ::recorded_budgets $port direction $direction
          dict set ::recorded_budgets $port $side $delay
        }
      }
    }
    proc set_input_delay {args} { port_delay input $args }
    proc set_output_delay {args} { port_delay output $args }
    set ::recorded_budgets {}
  }
  $sdc eval [list set ::recorded_inputs $inputs]
  $sdc eval [list set ::recorded_outputs $outputs]
  $sdc eval [list source_constraints $::root/constraints/$level.sdc]
  set result [$sdc eval {
    list $::recorded_budgets $::recorded_period $::recorded_uncertainty(setup) $::recorded_uncertainty(hold) $::recorded_clock_ports
  }]
  interp delete $sdc
  return $result
}

# TIMING
sta::find_requireds
set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
if {abs($setup_worst) > 1e6 || abs($hold_worst) > 1e6} {
  stop "no constrained path"
}
note [format "Worst setup slack %.1f ps (total %.1f ps), worst hold slack %.1f ps (total %.1f ps)" \
  $setup_worst $setup_total $hold_worst $hold_total]

# CLOCKED REGISTERS
# Every register must see an active edge of the clock, or its paths go
# untimed without a word from the timer.
set registers 0
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [$pin instance] ref_name] in $ram_cells} {
    continue
  }
  incr registers
  set vertex [lindex [$pin vertices] 0]
  set iterator [$vertex path_iterator rise max]
  if {![$iterator has_next]} {
    lappend unclocked [get_full_name $pin]
  }
  $iterator finish
}
note "Registers: [expr {$registers - [llength $unclocked]}] of $registers clocked"
if {[llength $unclocked]} {
  defer "[llength $unclocked] of $registers register clock pins see no rising clock, first: [lrange $unclocked 0 3]"
}

# CLOCK ARRIVAL
# Each partition's budgets count from the mean clock arrival at its own
# registers, SRAMs and clock gates left out as in the SDC helper. The top's
# SDC was measured over every register of the flat design, whereas its own
# sign-off sees only the top's registers, so its port delays move by the
# difference.
set clock [get_full_name [lindex [all_clocks] 0]]
set arrivals {}
dict for {pin corners} [dict get [::clock_arrival::latencies $ram_cells] $clock] {
  set owner [lindex [split [get_full_name $pin] /] 0]
  if {![dict exists $partitions $owner]} {
    set owner ftm_top
  }
  dict lappend arrivals $owner [sta::time_sta_ui [lindex [dict values $corners] 0]]
  dict lappend arrivals all [sta::time_sta_ui [lindex [dict values $corners] 0]]
}
set mean {}
foreach owner [concat ftm_top [dict keys $partitions] all] {
  if {![dict exists $arrivals $owner]} {
    stop "no register of $owner on clock $clock"
  }
  set values [dict get $arrivals $owner]
  dict set mean $owner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  note [format "Mean clock arrival %-9s %7.1f ps over %d registers" $owner [dict get $mean $owner] [llength $values]]
}
note [format "The top's port delays count from %.1f ps here, %.1f ps later than the top's own registers" \
  [dict get $mean all] [expr {[dict get $mean all] - [dict get $mean ftm_top]}]]

# PORT TIMES
# Arrival, required time and slack at a pin, each the worst over its paths,
# for rise and fall apart. Unconstrained paths are skipped.
proc pin_times {pin side} {
  set times {}
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set iterator [$vertex path_iterator $edge $side]
    while {[$iterator has_next]} {
      set path [$iterator next]
      set arrival [sta::time_sta_ui [$path arrival]]
      set required [sta::time_sta_ui [$path required]]
      if {abs($required) > 1e6} {
        continue
      }
      set slack [sta::time_sta_ui [$path slack]]
      if {![dict exists $times $edge]} {
        dict set times $edge [list $arrival $required $slack]
        continue
      }
      lassign [dict get $times $edge] worst_arrival worst_required worst_slack
      if {$side eq "max"} {
        dict set times $edge [list [expr {max($arrival, $worst_arrival)}] [expr {min($required, $worst_required)}] [expr {min($slack, $worst_slack)}]]
      } else {
        dict set times $edge [list [expr {min($arrival, $worst_arrival)}] [expr {max($required, $worst_required)}] [expr {min($slack, $worst_slack)}]]
      }
    }
    $iterator finish
  }
  return $times
}

# LATCH CAPTURE
# The scan hops between partitions end on the top's lockup latches. A
# latch's setup requirement, as the path iterator gives it, is its opening
# edge; the data may arrive up to the latch's maximum time borrow later,
# before it closes. What the top takes on its side of an output pin that
# a latch captures is therefore counted to the closing requirement: the
# opening requirement plus the maximum borrow that the timer reports for
# that latch. A report without that figure stops the check.
set latches {}
foreach latch [all_registers -level_sensitive] {
  dict set latches [get_full_name $latch] 1
}
note "Lockup latches and other level-sensitive registers: [dict size $latches]"
set latch_borrows {}
proc latch_borrow {pin} {
  set name [get_full_name $pin]
  if {[dict exists $::latch_borrows $name]} {
    return [dict get $::latch_borrows $name]
  }
  sta::redirect_string_begin
  report_checks -to $pin -path_delay max -format full
  set text [sta::redirect_string_end]
  if {![regexp -line {^\s*max time borrow\s+(-?[0-9.]+)\s*$} $text -> borrow]} {
    stop "no maximum time borrow in the report of latch input $name"
  }
  dict set ::latch_borrows $name $borrow
  return $borrow
}

# The top may buffer the net between the partition pin and the latch, so
# the allowance applies to a load pin whose every path forward, through
# combinational cells only, ends on latch inputs within 16 cells; it is the
# smallest maximum borrow among them. A load that reaches an edge-triggered
# register, a port, a macro or no end within 16 cells gets none.
set edge_registers {}
foreach register [all_registers -edge_triggered] {
  dict set edge_registers [get_full_name $register] 1
}
proc latch_allowance {pin} {
  if {![dict size $::latches]} {
    return 0
  }
  set allowance ""
  set front [list $pin]
  for {set depth 0} {[llength $front] && $depth < 16} {incr depth} {
    set next {}
    foreach load $front {
      if {[$load is_top_level_port]} {
        return 0
      }
      set instance [$load instance]
      set name [get_full_name $instance]
      if {[dict exists $::latches $name]} {
        set borrow [latch_borrow $load]
        if {$allowance eq "" || $borrow < $allowance} {
          set allowance $borrow
        }
        continue
      }
      if {[dict exists $::edge_registers $name] || [get_property $instance ref_name] in $::ram_cells} {
        return 0
      }
      set pins [$instance pin_iterator]
      while {[$pins has_next]} {
        set output [$pins next]
        if {[get_property $output direction] ne "output"} {
          continue
        }
        set connected [$output connected_pin_iterator]
        while {[$connected has_next]} {
          set other [$connected next]
          if {($other ne $output) && ([$other is_top_level_port] || ([$other is_leaf] && [$other is_load]))} {
            lappend next $other
          }
        }
        $connected finish
      }
      $pins finish
    }
    set front $next
  }
  if {[llength $front] || $allowance eq ""} {
    return 0
  }
  return $allowance
}

# OWN RESULTS
# A level's own sign-off slack, if its report is at hand.
set own {}
dict for {level folder} $folders {
  foreach check {setup hold} {
    set value ""
    if {[file exists $folder/report.json]} {
      set stream [open $folder/report.json]
      regexp "\"${check}_slack_${mode}_${tag}_ns\": *(\[-0-9.eE+\]+)" [read $stream] -> value
      close $stream
    }
    dict set own $level $check $value
  }
}
set own_known 1
set own_passed 1
dict for {level checks} $own {
  dict for {check value} $checks {
    if {$value eq ""} {
      set own_known 0
    } elseif {$value < 0} {
      set own_passed 0
    }
  }
}
if {!$own_known} {
  note "Own sign-off slacks are not all at hand, so every negative flat slack is marked"
}

# PARTITION PORTS
# The top's share is what the top takes on its side of the pin: on an input
# the arrival at the first cell inside, on an output the time from the pin
# to capture. The net across the pin counts to the top. The partition's
# share is the rest of the period, less the setup uncertainty. Hold counts
# the earliest input arrival, and on an output the top's hold demand, each
# against the partition's minimum delay. Scan ports form groups of their
# own, because the chains run from partition to partition unregistered.
set groups {}
set crossing {}
foreach {instance level} $partitions {
  set inputs {}
  set outputs {}
  foreach pin [get_pins $instance/*] {
    set port [string range [get_full_name $pin] [string length $instance/] end]
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  lassign [partition_budgets $level $inputs $outputs] budgets period setup_margin hold_margin clock_ports
  set clock_mean [dict get $mean $instance]

  foreach port [concat $inputs $outputs] {
    if {$port in $clock_ports} {
      continue
    }
    if {![dict exists $budgets $port max]} {
      stop "$level.sdc sets no delay on $port"
    }
    set direction [dict get $budgets $port direction]
    set budget [dict get $budgets $port max]
    set budget_min [dict get $budgets $port min]
    dict lappend crossing [list $instance $direction] [get_pins $instance/$port]
    set key [list $instance $direction $budget [string match scan_* $port]]
    if {![dict exists $groups $key]} {
      dict set groups $key [dict create pins 0 timed 0 prefixes {} period $period margin $setup_margin ports {} untimed {}]
    }
    dict update groups $key group {
      dict incr group pins
      set prefix [lindex [split $port _] 0]
      if {$prefix ni [dict get $group prefixes]} {
        dict lappend group prefixes $prefix
      }
    }

    set inside {}
    set outside {}
    set iterator [[get_pins $instance/$port] connected_pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      if {![$pin is_leaf] && ![$pin is_top_level_port]} {
        continue
      }
      if {[string match $instance/* [get_full_name $pin]]} {
        lappend inside $pin
      } else {
        lappend outside $pin
      }
    }
    $iterator finish

    set pin_setup {}
    set pin_top {}
    set pin_partition {}
    set pin_hold {}
    set pin_early {}
    if {$direction eq "input"} {
      foreach pin $inside {
        if {![$pin is_load]} {
          continue
        }
        foreach {edge times} [pin_times $pin max] {
          lassign $times arrival required slack
          lappend pin_setup $slack
          lappend pin_top [expr {$arrival - $clock_mean}]
          lappend pin_partition [expr {$clock_mean + $period - $setup_margin - $required}]
        }
        foreach {edge times} [pin_times $pin min] {
          lassign $times arrival required slack
          lappend pin_hold $slack
          lappend pin_early [expr {$arrival - $clock_mean - $budget_min}]
        }
      }
    } else {
      set driver_late {}
      set driver_early {}
      foreach pin $inside {
        if {[$pin is_driver]} {
          set driver_late [pin_times $pin max]
          set driver_early [pin_times $pin min]
        }
      }
      foreach {edge times} $driver_late {
        lappend pin_partition [expr {[lindex $times 0] - $clock_mean}]
      }
      foreach pin $outside {
        if {![$pin is_load]} {
          continue
        }
        foreach {edge times} [pin_times $pin max] {
          lassign $times arrival required slack
          if {![dict exists $driver_late $edge]} {
            continue
          }
          set wire [expr {$arrival - [lindex [dict get $driver_late $edge] 0]}]
          set required [expr {$required + [latch_allowance $pin]}]
          lappend pin_setup $slack
          lappend pin_top [expr {$clock_mean + $period - $setup_margin - ($required - $wire)}]
        }
        foreach {edge times} [pin_times $pin min] {
          lassign $times arrival required slack
          if {![dict exists $driver_early $edge]} {
            continue
          }
          set wire [expr {$arrival - [lindex [dict get $driver_early $edge] 0]}]
          lappend pin_hold $slack
          lappend pin_early [expr {$clock_mean - $budget_min + $hold_margin - ($required - $wire)}]
        }
      }
    }
    if {![llength $pin_setup] || ![llength $pin_partition]} {
      dict update groups $key group {
        dict lappend group untimed $port
      }
      continue
    }
    set figures [list $port]
    foreach {field pick} {setup min top max partition max hold min early min} {
      set values [set pin_$field]
      lappend figures [expr {[llength $values] ? [tcl::mathfunc::$pick {*}$values] : ""}]
    }
    dict update groups $key group {
      dict incr group timed
      dict lappend group ports $figures
    }
  }
}

# TABLE
set disagreements 0
set disagreeing {}
set header [format "%-5s %-5s %-9s %-6s %-21s %5s %5s %8s %15s %15s %8s %8s  %s" \
  corner mode instance dir ports pins timed setup top/budget partition/budget hold early marks]
note ""
note $header
set worst_ports {}
foreach {key values} $groups {
  lassign $key instance direction budget
  dict with values {}
  set worst {}
  foreach {index field order} {1 setup -increasing 2 top -decreasing 3 partition -decreasing 4 hold -increasing 5 early -increasing} {
    set rows [lsearch -all -inline -not -exact -index $index $ports {}]
    if {![llength $rows]} {
      break
    }
    set row [lindex [lsort -real $order -index $index $rows] 0]
    dict set worst $field [lindex $row $index]
    lappend worst_ports [format "%-9s %-6s %-9s %8.1f  %s" $instance $direction $field [lindex $row $index] [lindex $row 0]]
  }
  set label [format "%-5s %-5s %-9s %-6s %-21s %5d %5d" $corner $mode $instance $direction [join $prefixes ,] $pins $timed]
  if {[dict size $worst] < 5} {
    # In mode func the chains end on SI pins, which are not endpoints.
    if {$mode eq "func" && [lindex $key 3] && $timed == 0} {
      puts $report "$label  not timed, scan_en 0"
      puts "TABLE $label  not timed, scan_en 0"
      continue
    }
    defer "no timed path through the $direction ports [join $prefixes ,] of $instance"
    puts $report "$label  no timed path"
    puts "TABLE $label  no timed path"
    continue
  }
  dict with worst {}
  set partition_budget [expr {$period - $margin - $budget}]
  set marks {}
  if {$top > $budget} {
    lappend marks TOP
  }
  if {$partition > $partition_budget} {
    lappend marks PARTITION
  }
  if {$early < 0} {
    lappend marks EARLY
  }
  # Slacks count at the table's resolution of 0.1 ps: a latch that borrows
  # has a slack of zero, which the timer may give as -1e-10 ps.
  if {([format %.1f $setup] < 0 || [format %.1f $hold] < 0) && (!$own_known || $own_passed)} {
    lappend marks SLACK
  }
  if {[llength $marks]} {
    incr disagreements
  }
  foreach mark $marks {
    lappend disagreeing "$corner $mode $instance $direction [join $prefixes ,] $mark"
  }
  set line [format "%s %8.1f %7.1f/%-7s %7.1f/%-7s %8.1f %8.1f  %s" $label $setup \
    $top [format %g $budget] $partition [format %g $partition_budget] $hold $early [join $marks ,]]
  puts $report $line
  puts "TABLE $line"
}
note ""
note "All times in ps. Marks: TOP and PARTITION, a side over its share of the period;"
note "EARLY, a hold budget not kept; SLACK, negative flat setup or hold slack."
foreach group $disagreeing {
  note "DISAGREE $group"
}
puts $report ""
puts $report "Worst port of each group and figure"
foreach line $worst_ports {
  puts $report $line
}
puts $report ""
puts $report "Ports without a timed path (constant, unloaded or unconstrained)"
foreach {key values} $groups {
  if {[llength [dict get $values untimed]]} {
    puts $report "[lrange $key 0 2]: [lsort -dictionary [dict get $values untimed]]"
  }
}

# CROSSING PATHS
set paths $out/${corner}_${mode}_paths.rpt
close [open $paths w]
foreach {key pins} $crossing {
  foreach side {max min} {
    report_checks -through $pins -path_delay $side -format full_clock_expanded >> $paths
  }
}

# VERDICT
if {[llength $errors]} {
  note "flat timing $corner $mode: ERROR, [llength $errors] faults above"
  close $report
  exit 4
}
if {$disagreements} {
  note "flat timing $corner $mode: FAIL, $disagreements port groups disagree"
  close $report
  exit 3
}
note "flat timing $corner $mode: PASS"
close $report
