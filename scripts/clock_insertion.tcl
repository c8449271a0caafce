# Clock arrival at every clk_core sink of the routed layout, at one corner
# The layout is read as DEF with its extracted SPEF. The constraints' 5% derates are taken
# off, so the arrivals are the tree's own insertion delay; setup and hold count them elsewhere.
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACRO_NAMES) {
  read_lef $platform/lef/$macro.lef
}

foreach vt {LVT RVT SLVT} {
  foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_${corner}_nldm] $group]
  }
}
foreach macro $::env(MACRO_NAMES) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_def $::env(LAYOUT_DEF)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate
read_spef $::env(LAYOUT_SPEF)
report_worst_slack -max

# Registers and memory clock pins of clk_core, each once
set sinks {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"]] {
  if {[get_property $pin is_clock] && [get_property $pin direction] eq "input"} {
    dict set sinks [get_full_name $pin] $pin
  }
}
set sinks [dict values $sinks]

set output [open $::env(ARRIVALS_OUT) w]
puts $output "# corner $corner, clk_core, rising edge: sink, kind, arrival (ps)"
foreach pin $sinks {
  set kind [expr {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]] ? "memory" : "register"}]
  puts $output [format "%s %s %.2f" [get_full_name $pin] $kind [get_property $pin arrival_max_rise]]
}
close $output
puts "Clock insertion: [llength $sinks] clk_core sinks at $corner in $::env(ARRIVALS_OUT)"
