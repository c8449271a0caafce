# Constraint check
# The flow's constraints are read again with every object query watched: a query that finds
# nothing, or an endpoint that no constraint reaches, stops the flow.

namespace eval ::constraint_check {
  variable empty {}
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::constraint_check::$command
  proc $command {args} [format {
    set found [::constraint_check::%1$s {*}$args]
    if {[llength $found] == 0} {
      lappend ::constraint_check::empty "%1$s $args"
    }
    return $found
  } $command]
}
source $::env(FLOW_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename ::constraint_check::$command $command
}

foreach query $::constraint_check::empty {
  puts "Constraint check: matches nothing: $query"
}
with_output_to_variable setup_report { check_setup -verbose }
set setup_report [string trim $setup_report]
if {$setup_report ne ""} {
  puts $setup_report
}
if {[llength $::constraint_check::empty] > 0 || $setup_report ne ""} {
  utl::error FLW 930 "constraint check failed"
}
puts "Constraint check: every query matches and every endpoint is constrained"
