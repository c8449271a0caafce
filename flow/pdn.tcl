# Power grid
# M1 and M2 rails, M5 and M6 straps, M7 straps under an M8/M9 mesh, and the block's pins on
# M9. The memories' M4 supply pins are joined on M5 straps of their own, four times as dense
# over the feedback and reorder memories, which are clocked every cycle, as over the others.

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.576 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Upper vias
# A via stack from M6 to M9 would leave M7 pads wider than the kit allows (M7.W.2), so the
# mesh comes down through M7 straps of 0.544 um, which also feed the M6 straps every 5.4 um.
# The default via arrays break the kit's cut spacing (V6.S.1-2-3 and the GDS's V8), so
# those cuts get a wider pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Memory grids
set busy {}
set quiet {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  # The grid takes instance names as regular expressions.
  set pattern "^[regsub -all {[][\\.*+?(){}|^$]} [$inst getName] {\\&}]\$"
  if {[string match fakeregfile_* $master] || ($master eq "fakeram_256x64" && [string match u_ifft.* [$inst getName]])} {
    lappend busy $pattern
  } else {
    lappend quiet $pattern
  }
}
foreach {grid instances pitch} [list memories_busy $busy 1.35 memories $quiet 5.4] {
  define_pdn_grid -name $grid -voltage_domains CORE -macro -instances $instances -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset 0.3
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
}

# The feedback and reorder memories draw their clock power every cycle, several mA each on
# a few um2, which the core grid's M6 straps would carry sideways for up to 5 um. Over them,
# M6 and M7 straps of their own take it straight up to the M8 mesh.
add_pdn_stripe -grid memories_busy -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid memories_busy -layer M7 -width 0.544 -spacing 0.576 -pitch 2.7 -offset 0.3
add_pdn_connect -grid memories_busy -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid memories_busy -layers {M7 M8}
