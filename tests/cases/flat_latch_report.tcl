# The timer's path reports come without their details, as a summary line
# per endpoint, so that a lockup latch's maximum borrow is not in them
rename report_checks timer_report_checks
proc report_checks {args} {
  set index [lsearch -exact $args -format]
  if {$index >= 0} {
    lset args [expr {$index + 1}] end
  }
  timer_report_checks {*}$args
}
