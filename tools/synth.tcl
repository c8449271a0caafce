# Synthesis of the block at the slow corner, for the layout flow and eqcheck.
# Settings come from the environment (tools.mk): SYNTH_TOP, SYNTH_SOURCES, SYNTH_LIBS,
# SYNTH_LEFS, SYNTH_SDC, SYNTH_DONT_USE, SYNTH_OUT and SYNTH_THREADS, and for a counting
# pass SYNTH_KEEP_UNITS.

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# Libraries
# The first Liberty file sets the time unit (ps); the memories' views, in ns, come last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# Registers
# Every register of the source keeps its name and value (no merging of equal or constant
# registers, no complement), so the scan swap and the equivalence check see the source's registers.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
# A counting pass keeps the units apart to report their cells.
if {[info exists ::env(SYNTH_KEEP_UNITS)]} {
  set_keep_hierarchy {*}$::env(SYNTH_KEEP_UNITS)
}

# Units named on their logic, for placement by unit (SYNTH_NAMED_UNITS): they are built
# apart and written flat, each cell's name beginning with its unit's path.
if {[info exists ::env(SYNTH_NAMED_UNITS)]} {
  set_keep_hierarchy {*}$::env(SYNTH_NAMED_UNITS)
}

read_rtl -top $top -unit_per_file {*}$::env(SYNTH_SOURCES)
link_design $top

# Instantiated clock gates stay, even where an enable is constant.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

read_sdc -read_dir [file dirname $::env(SYNTH_SIGNOFF_SDC)] $::env(SYNTH_SDC)

# Inferred clock gates, for a variant that asks for them (SYNTH_CLOCK_GATE names the cell,
# SYNTH_CLOCK_GATE_MIN_BITS and _MAX_BITS the smallest and largest bank, and
# SYNTH_CLOCK_GATE_EXCEPT the registers that keep their multiplexers). The hints then go with
# the stages, since the equivalence check needs them to pair the gated registers.
if {[info exists ::env(SYNTH_CLOCK_GATE)]} {
  unset_dont_use $::env(SYNTH_CLOCK_GATE)
  set gate_options [list -cells $::env(SYNTH_CLOCK_GATE) -min_bits $::env(SYNTH_CLOCK_GATE_MIN_BITS) \
    -max_bits $::env(SYNTH_CLOCK_GATE_MAX_BITS)]
  if {[info exists ::env(SYNTH_CLOCK_GATE_EXCEPT)] && $::env(SYNTH_CLOCK_GATE_EXCEPT) ne ""} {
    lappend gate_options -except $::env(SYNTH_CLOCK_GATE_EXCEPT)
  }
  set_clock_gating {*}$gate_options
}

synthesize -stages $out/stages
if {[info exists ::env(SYNTH_CLOCK_GATE)]} {
  write_hints $out/stages
}

# Results
if {[info exists ::env(SYNTH_NAMED_UNITS)]} {
  write_netlist -flat -paths $out/$top.v
} else {
  write_netlist $out/$top.v
}
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate -path_count 20 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
