# Threshold flavours chosen by the VT stage
# The list names each cell and its new master; a cell swapped so keeps its
# place, pins and wires.
proc apply_vt_swaps {file} {
  set swaps 0
  set in [open $file]
  foreach line [split [read $in] \n] {
    if {[llength $line] == 2} {
      replace_cell {*}$line
      incr swaps
    }
  }
  close $in
  utl::info FLW 183 "$swaps cells take the flavour that the VT stage chose"
}
