# Signal wire planted on M8, above every level's routing layers

read_db $::env(TARGETS_DB)
set block [ord::get_db_block]
set m8 [[[ord::get_db] getTech] findLayer M8]

# First signal net with a cell pin, routed ones first
set planted ""
foreach routed {1 0} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] > 0 &&
        ([$net getWire] ne "NULL") == $routed} {
      set planted $net
      break
    }
  }
  if {$planted ne ""} {
    break
  }
}
if {$planted eq ""} {
  error "$::env(TARGETS_DB) has no signal net"
}
set wire [$planted getWire]
if {$wire eq "NULL"} {
  set wire [odb::dbWire_create $planted]
}

# A 2 um run on M8 from the first pin of the net
lassign [[lindex [$planted getITerms] 0] getAvgXY] - x y
set encoder [odb::dbWireEncoder]
$encoder append $wire
$encoder newPath $m8 ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 2 * [$block getDbUnitsPerMicron]}] $y
$encoder end
puts "planted an M8 wire on [$planted getName]"
write_db $::env(BROKEN_DB)
