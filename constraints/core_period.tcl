# Core clock period in ps, for the functional mode's clock and for the
# bounds that the constraints tie to one core period. The 1.125 GHz product
# runs at 889 ps. A speed grade sets CLK_PERIOD_PS: the flow exports it for
# the grade that make's GRADE selects, and the grade's sign-off
# configuration passes it as a variable of each mode.
set core_period 889
if {[info exists ::env(CLK_PERIOD_PS)] && $::env(CLK_PERIOD_PS) ne ""} {
  set core_period $::env(CLK_PERIOD_PS)
  if {![string is integer -strict $core_period] || $core_period < 500 || $core_period > 889} {
    error "CLK_PERIOD_PS must be a whole number of ps from 500 to 889, not '$core_period'"
  }
}
