proc driver_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      return $port
    }
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the clock port of a flop, through clock gates and buffers
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match *BTerm* $driver]} {
      return [$driver getName]
    }
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} {
      set input [$gate findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# a synchronizer's first stage takes its data from a reset pin or from a flop of the other clock
proc first_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    if {[string match *BTerm* $driver]} {
      return [string match *rst* [$driver getName]]
    }
    set source [$driver getInst]
    if {[dict exists $domain $source]} {
      return [expr {[dict get $domain $source] ne [dict get $domain $inst]}]
    }
    set inputs [lmap pin [$source getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

