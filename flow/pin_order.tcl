# south edge order, read from the interface specification's table
proc south_pin_order {rst_file} {
  set channel [open $rst_file]
  set text [read $channel]
  close $channel

  set start [string first "South edge pin order" $text]
  if {$start < 0} {
    error "no section South edge pin order in $rst_file"
  }
  set names {}
  set rules 0
  foreach line [split [string range $text $start end] "\n"] {
    if {[regexp {^\s+=+(\s+=+)+\s*$} $line]} {
      incr rules
      if {$rules == 3} {
        break
      }
      continue
    }
    if {$rules == 2 && [regexp {^\s+(\d+)\s+(\w+)\s+(\d+)\s+(\d+)\s*$} $line -> group port first last]} {
      for {set bit $first} {$bit <= $last} {incr bit} {
        lappend names [list $port $bit]
      }
    }
  }
  if {![llength $names]} {
    error "the south edge table in $rst_file has no rows"
  }
  return $names
}

# the bit's terminal name, or the port itself where it is a single bit
proc pin_terminal {block port bit} {
  set terminal [$block findBTerm "$port\[$bit\]"]
  if {$terminal eq "NULL" && $bit == 0} {
    set terminal [$block findBTerm $port]
  }
  if {$terminal eq "NULL"} {
    error "no port $port bit $bit"
  }
  return $terminal
}
