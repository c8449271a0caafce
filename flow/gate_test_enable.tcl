# Clock gates' test enable
# Synthesis ties the test enable of the clock gates that it infers inside the named units
# to 0 (run clean-07), so in scan shift their registers would get no clock whenever the
# enable is off. Each clock gate whose SE a tie cell drives gets scan_en there, and tie
# cells left without a load are removed. Other gates keep their SE as synthesis wrote it.
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set moved 0
foreach inst $gates {
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_en
  incr moved
  if {$net eq "NULL"} {
    continue
  }
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
  if {[llength $loads] == 0} {
    foreach iterm [$net getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    odb::dbNet_destroy $net
  }
}
puts "Clock gates: $moved tied test enables moved to scan_en"
