# tracing a net back through buffers and inverters to its source, and forward to its sinks
proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc source_of {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        return "port:[$bterm getName]"
      }
      return "none"
    }
    set inst [$driver getInst]
    if {![is_repeater $inst] || [input_net $inst] eq "NULL"} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [input_net $inst]
  }
  return "deep"
}
proc sinks_of {net depth} {
  set result {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst] && $depth < 20} {
      foreach iterm2 [$inst getITerms] {
        if {[$iterm2 isOutputSignal] && [$iterm2 getNet] ne "NULL"} {
          lappend result {*}[sinks_of [$iterm2 getNet] [expr {$depth + 1}]]
        }
      }
    } else {
      lappend result "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    lappend result "port:[$bterm getName]"
  }
  return $result
}
