# REPAIR MARGINS ON GLOBAL ROUTE
# Setup at SS read 36 to 45 ps worse on the first routed layout than on
# global route (run record First full pass), so repair on global route aims
# that far above zero.
set route_setup_margin 40

# SRAM PIN COLUMNS
# The fifth pass's detailed route ended on one short and one spacing
# violation at u_import.u_staging.u_ram's read_data[198] (101.92, 31.74 um,
# M4), which it kept through 60 iterations: the router ran M5 down the
# macro's pin column and dropped a via onto the M4 pin, whose pad reached
# the VDD bar 24 nm above it and the macro's M4 obstruction beside it.
# Every SRAM signal pin is an M4 stub at the macro's west edge, so M5 is
# blocked over that column, from 0.1 um outside the edge to 0.2 um inside
# it, and the pins are entered from the side on M4.
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set x_min ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    if {$x_min eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
    } else {
      set x_min [expr {min($x_min, [$box xMin])}]
      set y_min [expr {min($y_min, [$box yMin])}]
      set x_max [expr {max($x_max, [$box xMax])}]
      set y_max [expr {max($y_max, [$box yMax])}]
    }
  }
  set edge [[$inst getBBox] xMin]
  if {$x_min eq "" || $x_max - $edge > [um 0.1]} {
    error "SRAM pin columns: [$inst getName] has no signal pins at its west edge"
  }
  odb::dbObstruction_create [block] [[ord::get_db_tech] findLayer M5] \
    [expr {$edge - [um 0.1]}] $y_min [expr {$edge + [um 0.2]}] $y_max
  puts "SRAM pin column of [$inst getName] blocked on M5: [ord::dbu_to_microns $y_min] to [ord::dbu_to_microns $y_max] um"
}
