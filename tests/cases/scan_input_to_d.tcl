# A scan input planted on a flop's data pin

read_db $::env(SCAN_INPUT_DB)
set block [ord::get_db_block]
set net [[$block findBTerm {test_si[0]}] getNet]
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    set d [$inst findITerm D]
    $d disconnect
    $d connect $net
    puts "planted test_si\[0\] on [$inst getName]/D"
    break
  }
}
write_db $::env(BROKEN_DB)
