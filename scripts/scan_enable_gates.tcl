# Shift mode's scan enable, held at its loads but not at the clock gates' test enables
# With scan_en held at 1, OpenSTA passes no rising edge through a clock gate whose test
# enable is held at 1, so the registers behind the gates go untimed in shift mode, where
# sign-off times them. The constant then moves from the port to the loads of its buffer
# tree, all but the gates' test enables, which stay free as the functional enables do: the
# gates pass the clock, and their registers are timed.
set file [open $sdc_file]
set sdc [read $file]
close $file
if {[regexp {set_case_analysis\s+1\s+\[get_ports\s+\{?scan_en\}?\]} $sdc]} {
  unset_case_analysis [get_ports scan_en]
  set held 0
  set gates 0
  set queue [list [list [get_nets scan_en] 1]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net value
    set queue [lrange $queue 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set ref [get_property $cell ref_name]
      if {[string match BUF* $ref] || [string match HB* $ref]} {
        lappend queue [list [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] $value]
      } elseif {[string match INV* $ref]} {
        lappend queue [list [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] [expr {1 - $value}]]
      } elseif {[string match ICG* $ref]} {
        incr gates
      } else {
        set_case_analysis $value $pin
        incr held
      }
    }
  }
  if {$held == 0} {
    error "scan_enable_gates: scan_en reaches no pin to hold"
  }
  puts "scan_en: held at $held pins, left free at $gates clock gate test enables"
}
