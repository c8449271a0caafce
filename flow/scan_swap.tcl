# Scan flop swap
# Every DFFHQN becomes the SDFH of the same drive and Vt, under the same name. Both store
# !D in IQN at SE=0, so QN keeps its polarity. SE joins scan_en, and SI takes the flop's
# own D until the chains are stitched after global placement, so the function holds
# whatever scan_en does.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set left_as_is {}
set asynchronous {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    if {[string match DFFASRHQN* $master_name]} {
      lappend asynchronous $inst
    } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      lappend left_as_is "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 901 "no scan twin for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SI] connect [dict get $nets D]
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# Flops with an asynchronous set or reset (the reset synchronisers) have no scan twin. Each
# gets a scan multiplexer in front of D, an AO22 that takes A2 when scan_en is high and B2
# (the functional D) when it is low; the chain enters at A2, which holds D until stitching.
if {[llength $asynchronous] > 0} {
  set scan_enable_low [odb::dbNet_create $block scan_en_low]
  set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] scan_en_inverter]
  [$inverter findITerm A] connect $scan_enable
  [$inverter findITerm Y] connect $scan_enable_low
}
foreach inst $asynchronous {
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set mux [odb::dbInst_create $block [$db findMaster AO22x1_ASAP7_75t_R] "${name}_scan_mux"]
  set muxed [odb::dbNet_create $block "${name}_scan_d"]
  [$inst findITerm D] disconnect
  [$inst findITerm D] connect $muxed
  [$mux findITerm Y] connect $muxed
  [$mux findITerm A1] connect $scan_enable
  [$mux findITerm A2] connect $data
  [$mux findITerm B1] connect $scan_enable_low
  [$mux findITerm B2] connect $data
  incr swapped
}

puts "Scan swap: $swapped flops now scan flops, [llength $asynchronous] of them by a scan multiplexer"
foreach entry $left_as_is {
  puts "Scan swap: no scan twin, left as is: $entry"
}
