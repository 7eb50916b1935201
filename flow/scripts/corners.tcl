# Hold is repaired at FF while setup is held at SS, so these sessions load
# both corners. The library list from load.tcl is the slow one, and each
# corner takes its own files by name.
proc open_corners {stage} {
  global libraries build root level platform
  define_corners slow fast
  foreach {name files} {slow {} fast {_SS_ _FF_ _slow.lib _fast.lib}} {
    foreach library $libraries {
      read_liberty -corner $name [string map $files $library]
    }
  }
  read_db $build/$stage.odb
  read_constraints $root/constraints/$level.sdc
  source $platform/setRC.tcl
  set_propagated_clock [all_clocks]
}

proc report_corners {title} {
  puts $title
  foreach corner {slow fast} {
    foreach check {max min} {
      puts "$corner [dict get {max setup min hold} $check]"
      report_checks -scenes $corner -path_delay $check -format slack_only
    }
  }
  report_tns
}
