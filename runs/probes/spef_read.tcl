# Probe: does reading a SPEF of some nets remove the estimated parasitics of
# the others? Reads a routed shard database (env DB) with its guides, times
# it on the global router's estimate, then reads a SPEF (env SPEF, an
# extraction of the level) cut down to one clock net, and reports a data
# net, a second data net and the clock net after each step. A second part reads
# the whole SPEF, then the one net's, and last the estimate.
# Run from the repository with LEVEL=fcl_shard, BUILD, THREADS and
# SDC_FILES set as for a flow stage. The record of runs t19 and t20 gives
# its output on s20's 8_eco.odb with the ECO's extraction 8_eco_before.spef.
source flow/common.tcl
source flow/clock.tcl
source flow/nets.tcl
read_db $::env(DB)
read_timing_views {slow fast}
set ::clock_tree_built 1
read_constraints
set_wire_parasitics

# One net of the SPEF, named in its name map, written to a file of its own
proc spef_of_net {source target name} {
  set in [open $source]
  set out [open $target w]
  set index ""
  set write 1
  while {[gets $in line] >= 0} {
    if {[regexp {^\*(\d+) (\S+)$} $line -> i n] && $n eq $name} {
      set index $i
    }
    if {[regexp {^\*D_NET \*(\d+) } $line -> i]} {
      set write [expr {$i eq $index}]
    }
    if {$write} {
      puts $out $line
    }
    if {$line eq "*END"} {
      set write 1
    }
  }
  close $in
  close $out
}

proc show {tag} {
  foreach name {net9816 _09816_ clknet_leaf_0_clk} {
    set wire ""
    set file $::env(BUILD)/tmp/probe_net.rpt
    report_net -corner slow -digits 4 $name > $file
    set in [open $file]
    set text [read $in]
    close $in
    foreach line [split $text \n] {
      if {[regexp {Wire capacitance: (\S+)} $line -> wire]} {
        break
      }
    }
    puts "$tag $name wire capacitance $wire fF"
  }
}

set one $::env(BUILD)/tmp/probe_one_clock_net.spef
file mkdir [file dirname $one]
spef_of_net $::env(SPEF) $one clknet_leaf_0_clk
estimate_parasitics -global_routing
show "estimate:"
read_spef -corner slow $one
show "estimate, then SPEF of one net:"
read_spef -corner slow $::env(SPEF)
read_spef -corner slow $one
show "whole SPEF, then SPEF of one net:"
estimate_parasitics -global_routing
show "SPEF, then estimate:"
