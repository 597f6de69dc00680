# Fix stage: the last repair, on the final route's extraction, in each
# sign-off mode in turn, then a route of only the nets that it changed.
#
# Each mode has two sessions of its own (flow/fix_mode.tcl), one for the
# extraction and one for the repair, since the sign-off SDC is read once a
# session, after the SPEF, and a database written after an extraction
# misleads the router. The sessions chain
# their databases in the order of fix_modes, the last being func, so that
# its setup repair sees every hold buffer of the others. The route runs in
# a session of its own (flow/fix_route.tcl): an extraction in the router's
# session rewrites the wires, which the router then misreads. Where the
# router stops on a pin without an access point (DRT-1231), the pin's net
# loses its wire too and the route is run again, up to fix_route_attempts
# times. A failure that names no pin makes the next attempt route every
# net again along its guides.

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/fix_settings.tcl

set input $build/$::env(FIX_INPUT_STAGE).odb
set out [open $build/reports/8_fix.rpt w]
close $out
# The first session makes the VT stage's flavour swaps.
set swaps [list FIX_SWAPS=$::env(FIX_SWAPS)]
unset ::env(FIX_SWAPS)
foreach mode $fix_modes {
  set output $build/tmp/8_fix_$mode.odb
  foreach step {extract repair} {
    exec -ignorestderr env {*}$swaps FIX_STEP=$step FIX_MODE=$mode FIX_INPUT=$input FIX_OUTPUT=$output \
      openroad -no_init -no_splash -threads $::env(THREADS) -exit \
      -log $build/logs/8_fix_${mode}_$step.log $flow_dir/fix_mode.tcl >@ stdout
  }
  set input $output
  set swaps {}
  set in [open [file rootname $output].txt]
  set changed [llength [split [string trim [read $in]] \n]]
  close $in
  set out [open $build/reports/8_fix.rpt a]
  puts $out "$mode: $changed changed nets (reports/8_fix_$mode.rpt)"
  close $out
}

set pins_file $build/tmp/8_fix_clear_pins.txt
close [open $pins_file w]
set pins {}
set all_wires 0
for {set attempt 1} {$attempt <= $fix_route_attempts} {incr attempt} {
  set log $build/logs/8_fix_route_$attempt.log
  set failed [catch {
    exec -ignorestderr env FIX_INPUT=$input FIX_CLEAR_PINS=$pins_file FIX_ALL_WIRES=$all_wires \
      openroad -no_init -no_splash -threads $::env(THREADS) -exit \
      -log $log $flow_dir/fix_route.tcl >@ stdout
  } message]
  if {!$failed} {
    break
  }
  # A pin without an access point is mended by routing its net again.
  set in [open $log]
  set text [read $in]
  close $in
  set found [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  set new {}
  foreach {- pin} $found {
    if {$pin ni $pins} {
      lappend new $pin
    }
  }
  # A route killed from outside, as by the kernel for want of memory, is
  # no failure of the route: the stage stops.
  if {[string match {*killed: kill signal*} $message]} {
    utl::error FLW 200 "the fix stage's route was killed from outside, see $log: $message"
  }
  if {[llength $new] == 0} {
    # A failure that names no pin, such as the router's crash of run
    # s26, leaves one way: every wire drawn again along the guides.
    if {$all_wires} {
      utl::error FLW 197 "the fix stage's route failed, see $log: $message"
    }
    set all_wires 1
    set out [open $build/reports/8_fix.rpt a]
    puts $out "route attempt $attempt failed without naming a pin ($message); the next routes every net along its guides"
    close $out
    continue
  }
  lappend pins {*}$new
  set out [open $pins_file w]
  puts $out [join $pins \n]
  close $out
  set out [open $build/reports/8_fix.rpt a]
  puts $out "route attempt $attempt stopped on pins without access points: $new"
  close $out
}
if {$failed} {
  utl::error FLW 198 "the fix stage's route failed $fix_route_attempts times, see $build/reports/8_fix.rpt"
}
