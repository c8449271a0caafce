# Reference pins of the port budgets on the final layout, for the stand-alone constraints

define_corners SS FF
foreach corner {SS FF} {
  foreach lib $::env(REFERENCE_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $::env(REFERENCE_NETLIST)
link_design sandbank_srs
foreach corner {SS FF} {
  read_spef -corner $corner $::env(REFERENCE_SPEF)
}

# With both corners loaded, the sign-off's budget procedure picks the register nearest the
# mean clock arrival at both, which is the pin that the stand-alone constraints name. In
# shift mode the registers behind clock gates take part, as they do at sign-off: with them
# left out, 2.1's views read the hold from scan_in[8] at SS 2.04 ps above sign-off.
set ::clock_tree_built 1
read_sdc $::env(REFERENCE_SDC)
set sdc_file $::env(REFERENCE_SDC)
source [file join [file dirname [info script]] scan_enable_gates.tcl]

set out [open $::env(REFERENCE_OUT) w]
foreach clock {clk_core clk_reg} {
  set words [at_mean_arrival $clock]
  if {[llength $words] != 4} {
    error "no reference pin for $clock"
  }
  puts $out "$clock [get_full_name [lindex $words 3]]"
}
close $out
