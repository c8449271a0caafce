# Worst slack of the hand-off views at one corner and mode, from the kit's Liberty alone

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design sandbank_srs
read_spef $::env(CHECK_SPEF)
read_sdc $::env(CHECK_SDC)

set sdc_file $::env(CHECK_SDC)
source [file join [file dirname [info script]] scan_enable_gates.tcl]

report_worst_slack -max -digits 2 > $::env(CHECK_OUT)
report_worst_slack -min -digits 2 >> $::env(CHECK_OUT)
