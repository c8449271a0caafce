# Paths from the core reset synchroniser's output to the memories' synchronous inputs
# The synchroniser asserts through its flop's asynchronous set, at any time in the cycle, so
# no memory input may see it through logic: the access at that edge must complete whole or
# not at all. The clock pins are left out, since every clock gate takes the reset on purpose.
# Exits 1 when a path exists.
set platform $::env(PLATFORM_DIR)

foreach vt {LVT RVT SLVT} {
  foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_SS_nldm] $group]
  }
}
foreach macro $::env(MACRO_NAMES) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $::env(NETLIST)
link_design sandbank_srs

# output of the second synchroniser flop, the one that drives the core's reset
set sync_flops [get_cells -filter "ref_name =~ DFFASRHQN*" u_rst_core.stage2*]
if {[llength $sync_flops] != 1} {
  puts "error: [llength $sync_flops] cells found for the core reset synchroniser's second flop"
  exit 1
}
set sync_out [get_pins -of_objects $sync_flops -filter "direction == output"]
puts "core reset: [get_full_name $sync_out], asserted by rst_core_n through the flop's set"

set memories [get_cells -filter "ref_name =~ fake*"]
if {[llength $memories] != 16} {
  puts "error: [llength $memories] memories in the netlist, expected 16"
  exit 1
}

set checked 0
set found 0
foreach memory $memories {
  foreach pin [get_pins -of_objects $memory -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      continue
    }
    incr checked
    if {[llength [find_timing_paths -through $sync_out -to $pin -unconstrained]]} {
      incr found
      puts "path to [get_full_name $pin]"
      report_checks -through $sync_out -to $pin -unconstrained -fields {fanout} -format full
    }
  }
}

puts "memory inputs checked: $checked, reached from the core reset through logic: $found"
if {$found} {
  exit 1
}
