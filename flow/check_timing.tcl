# Constraint coverage check

# Stop on any endpoint that no constraint reaches
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock
set coverage [utl::redirectStringEnd]
puts $coverage
if {[regexp -line {^Warning: There (is|are) ([0-9]+) (unconstrained endpoints?|unclocked register)} $coverage]} {
  utl::error FLW 50 "some endpoints are not constrained"
}
