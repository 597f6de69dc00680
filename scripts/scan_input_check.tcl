# Proof that the scan inputs reach only scan-data pins
#
# The functional and MBIST modes hold test_se at 0 and drop the setup check
# from test_si to the shards' test_si pins (Ermine-FCL constraints, section
# Scan inputs). That is sound only if every load of a scan input, followed
# through buffers and inverters, is the SI pin of a scan flop whose SE pin
# follows test_se with even inversion, or a test_si pin of a shard whose
# test_se pin does so. A scan flop with SE at 0 takes D, so no value on
# test_si reaches a register. The shard's own final database is checked for
# the inside of the shard, the top's for the rest.
#
# Every result line starts with PASS or FAIL, and the last line gives the
# verdict. A database that is missing or has no scan input fails.

set db_file $::env(SCAN_INPUT_DB)
if {![file exists $db_file]} {
  puts "SCAN INPUT CHECK FAIL: $db_file does not exist"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]

set failures 0
proc fail {detail} {
  incr ::failures
  puts "FAIL $detail"
}

proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}
proc is_inverter {master} {
  return [regexp {^INV} [$master getName]]
}
proc is_scan_flop {master} {
  return [regexp {^SDF} [$master getName]]
}
proc is_shard {master} {
  return [expr {[$master getName] eq "fcl_shard"}]
}

# Output pin of a one-input repeater
proc repeater_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc repeater_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The port that drives a pin through repeaters, and the inversions on the
# way. Anything else that drives it is returned by name.
proc driving_port {iterm} {
  set inversions 0
  set net [$iterm getNet]
  for {set step 0} {$step < 1000} {incr step} {
    if {$net eq "NULL"} {
      return [list "an open net" $inversions]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [list "no driver on [$net getName]" $inversions]
    }
    set inst [$driver getInst]
    if {![is_repeater [$inst getMaster]]} {
      return [list "[$inst getName]/[[$driver getMTerm] getName]" $inversions]
    }
    if {[is_inverter [$inst getMaster]]} {
      incr inversions
    }
    set net [[repeater_input $inst] getNet]
  }
  return [list "a loop" $inversions]
}

# A select pin must follow test_se
proc check_select {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  lassign [driving_port $iterm] source inversions
  if {$source ne "test_se"} {
    fail "$name is driven by $source, not by test_se"
    return 0
  }
  if {$inversions % 2} {
    fail "$name follows test_se through $inversions inverters"
    return 0
  }
  return 1
}

# Loads of every scan input
set inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^test_si\[[0-9]+\]$} [$bterm getName]] && [$bterm getIoType] eq "INPUT"} {
    lappend inputs $bterm
  }
}
if {[llength $inputs] == 0} {
  puts "SCAN INPUT CHECK FAIL: [$block getName] has no test_si input"
  exit 1
}

set flops 0
set shard_pins 0
foreach bterm $inputs {
  set port [$bterm getName]
  set nets [list [$bterm getNet]]
  set loads 0
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[is_repeater $master]} {
        lappend nets [[repeater_output $inst] getNet]
      } elseif {[is_scan_flop $master] && $pin eq "SI"} {
        incr loads
        incr flops
        check_select [$inst findITerm SE]
      } elseif {[is_shard $master] && [regexp {^test_si\[[0-9]+\]$} $pin]} {
        incr loads
        incr shard_pins
        check_select [$inst findITerm test_se]
      } else {
        fail "$port reaches [$inst getName]/$pin ([$master getName]), which is not a scan-data pin"
      }
    }
  }
  if {$loads == 0} {
    fail "$port reaches no scan-data pin"
  }
}

if {$failures == 0} {
  puts "PASS [llength $inputs] scan inputs reach only $flops scan flop SI pins and $shard_pins shard test_si pins, each selected by test_se"
  puts "SCAN INPUT CHECK PASS"
  exit 0
}
puts "SCAN INPUT CHECK FAIL: $failures failures"
exit 1
