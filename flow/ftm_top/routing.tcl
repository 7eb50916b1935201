# REPAIR MARGINS ON GLOBAL ROUTE
# Hold read 18 to 27 ps worse on the first routed top than on global route
# (+9.5 to -8.2 ps at SS, -17.8 at FF; run record First full pass), so hold
# repair on global route aims 25 ps above zero. The fourth pass's first
# routed top lost up to 35 ps of hold from global route (+25.0 ps after the
# repair, -10.3 ps at SS and -8.2 ps at FF on the routed layout), so the
# margin is now 35 ps.
set route_hold_margin 35

# At 25 ps the repair reaches the resizer's buffer limit (RSZ-0060, 2,009
# buffers, 10% of the cells) with only two endpoints below zero at global
# route (-4.2 ps at FF). It works from the worst endpoint up, so a stop on
# that limit is reported and the buffers placed until then are kept.
#
# The third pass's sign-off found 4 pins over the 320 ps slew limit at SS
# (up to 356.6 ps, u_request.stage1_data[58] D), each behind the hold
# buffers that this repair had put on the request inputs; the stage's
# design repair runs ahead of the hold repair. The slews are therefore
# repaired again after it, with the same margins.
rename repair_timing resizer_repair_timing
proc repair_timing {args} {
  if {[catch {resizer_repair_timing {*}$args} message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    puts "repair_timing $args stopped on the buffer limit: $message"
  }
  if {"-hold" in $args} {
    repair_design -slew_margin 20 -cap_margin 20
  }
}

# The kit's slew limit, which the partitions' views do not carry on their
# pins (see the clock tree stage's hook)
set_max_transition 320 [current_design]
