# core clock period, in ps
# A grade other than release 1.2 gives its period as CORE_PERIOD_NS, in the sign-off mode's
# variables and in the environment of synthesis and layout, from its design description.
if {[info exists ::env(CORE_PERIOD_NS)]} {
  set core_period [expr {1000.0 * $::env(CORE_PERIOD_NS)}]
} else {
  set core_period 1176
}
