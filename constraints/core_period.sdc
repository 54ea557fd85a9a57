# Core clock period of the speed grade, in ps
#
# The grades differ only in this figure: 1000 ps for the 1.0 GHz part and 909 ps
# for the 1.1 GHz part. Each sign-off configuration sets CORE_PERIOD for its
# grade, and the layout flow sets the faster grade's, at which the one layout of
# each level is closed. It is never left to a default, so that no session can
# time a grade at the other grade's period.

if {![info exists ::env(CORE_PERIOD)]} {
  error "CORE_PERIOD, the core clock period in ps, is not set"
}
set core_period $::env(CORE_PERIOD)
