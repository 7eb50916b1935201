set root $::env(PROJECT_ROOT)
set level $::env(LEVEL)
set build_root $root/build
if {[info exists ::env(BUILD)]} {
  set build_root $::env(BUILD)
}
set build $build_root/$level
set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(FTM_SCAN_ENABLE_FREE) 1
suppress_message STA 1212
source $root/flow/$level/settings.tcl

# LIBRARIES
# The slow corner unless a session asks for the fast one.
set corner slow
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
}
set tag [dict get {slow SS typical TT fast FF} $corner]
set libraries [list \
  $platform/lib/NLDM/asap7sc7p5t_AO_LVT_${tag}_nldm_211120.lib.gz \
  $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${tag}_nldm_220122.lib.gz \
  $platform/lib/NLDM/asap7sc7p5t_OA_LVT_${tag}_nldm_211120.lib.gz \
  $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_${tag}_nldm_220123.lib \
  $platform/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_${tag}_nldm_211120.lib.gz]
set lefs [list $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]
foreach macro $macro_masters {
  if {[dict exists $partition_views $macro]} {
    lappend lefs [dict get $partition_views $macro lef]
    lappend libraries [dict get $partition_views $macro $corner]
  } else {
    lappend lefs $platform/lef/$macro.lef
    lappend libraries $platform/lib/NLDM/$macro.lib
  }
}

proc read_libraries {} {
  global libraries
  foreach library $libraries {
    read_liberty $library
  }
}

# An SDC that names something absent only draws a warning from the timer,
# so every warning while reading it stops the stage.
proc read_constraints {file} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $file} message]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {$failed} {
    error $message
  }
  set warnings [regexp -all -line {^\[WARNING STA-[0-9]+\]} $text]
  if {$warnings} {
    error "$warnings timer warnings while reading [file tail $file]"
  }
}

proc open_stage {name} {
  global build root level platform
  read_libraries
  read_db $build/$name.odb
  read_constraints $root/constraints/$level.sdc
  source $platform/setRC.tcl
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
}

proc block {} {
  return [ord::get_db_block]
}

proc um {value} {
  return [ord::microns_to_dbu $value]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# PIN ROWS
# Pins go evenly along one stretch of an edge in the order given, the layers
# taken in turn, each on a track of its own layer.
set track_origin {M3 0.009 M4 0.012 M5 0.012 M6 0.016 M7 0.016}
set track_pitch {M3 0.036 M4 0.048 M5 0.048 M6 0.064 M7 0.064}
set pin_width {M3 0.018 M4 0.024 M5 0.024 M6 0.032 M7 0.032}

proc place_pin_row {names edge from to layers} {
  global track_origin track_pitch pin_width
  set die [[block] getDieArea]
  set die_right [ord::dbu_to_microns [$die xMax]]
  set die_top [ord::dbu_to_microns [$die yMax]]
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set origin [dict get $track_origin $layer]
    set pitch [dict get $track_pitch $layer]
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$origin + round(($along - $origin) / $pitch) * $pitch}]
    set width [dict get $pin_width $layer]
    switch $edge {
      left   { set location [list 0.1 $along]; set size [list 0.2 $width] }
      right  { set location [list [expr {$die_right - 0.1}] $along]; set size [list 0.2 $width] }
      bottom { set location [list $along 0.1]; set size [list $width 0.2] }
      top    { set location [list $along [expr {$die_top - 0.1}]]; set size [list $width 0.2] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
    incr index
  }
}

proc port_names {pattern} {
  set names {}
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}
