# Net names
# A net named exactly like an instance makes the parasitics reader take the
# net's internal nodes for pins of that instance, so such a net is renamed
# before any extraction. Clock trees built before the tree stage named its
# nets apart had them.
proc rename_nets_apart {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      $net rename ${name}_net
      incr renamed
    }
  }
  utl::info FLW 150 "$renamed nets renamed apart from instances"
}
