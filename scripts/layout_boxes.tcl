# Instance boxes of a database, in um, for the layout picture
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set units [$block getDefUnits]
set stream [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $stream "R0 die [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind cell
  if {[$master isBlock]} {
    set kind [expr {[$master getName] eq "fcl_shard" ? "shard" : "macro"}]
  } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match DECAP* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  puts -nonewline $stream "[$inst getOrient] "
  puts $stream "$kind [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]"
}
close $stream
