set flavours {LVT RVT SLVT}
set layer_factors {M1 1.10 M2 1.10 M3 1.10 M4 1.06 M5 1.06 M6 1.06 M7 1.06}

# the flow's own wire averages have no layer; signals take the mean factor over their
# layers, M2 to M7, and clocks that of M4 to M7, where the tree is routed
set signal_factor [expr {(2 * 1.10 + 4 * 1.06) / 6.0}]
set clock_factor 1.06
set tolerance 1e-6

proc fail {message} {
  puts stderr "kit update: $message"
  exit 1
}

proc read_text {path} {
  set channel [open $path]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc factor_of {layer} {
  upvar #0 layer_factors layer_factors
  if {[dict exists $layer_factors $layer]} {
    return [dict get $layer_factors $layer]
  }
  return 1.0
}

proc scaled {value factor} {
  if {$factor == 1.0} {
    return $value
  }
  return [format %.10g [expr {$value * $factor}]]
}

# banned cells, found by name in the installed Liberty of each flavour at every corner
proc banned_cells {platform} {
  upvar #0 flavours flavours
  set banned {}
  foreach flavour $flavours {
    set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_*_nldm_*.lib*]]
    if {![llength $files]} {
      fail "no Liberty of $flavour in $platform/lib/NLDM"
    }
    set by_corner {}
    foreach path $files {
      regexp {_(SS|TT|FF)_nldm} [file tail $path] -> corner
      # every xp33 drive, and the three-by-three AND-OR and OR-AND gates with their inverting forms
      foreach {match cell} [regexp -all -inline -line {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} [read_text $path]] {
        if {[regexp {xp33_ASAP7_75t_} $cell] || [regexp {^(AO|OA)I?33x} $cell]} {
          dict lappend by_corner $corner $cell
        }
      }
    }
    set names {}
    dict for {corner cells} $by_corner {
      if {![llength $names]} {
        set names [lsort -unique $cells]
      } elseif {[lsort -unique $cells] ne $names} {
        fail "$flavour: the banned cells differ between corners"
      }
    }
    if {[dict size $by_corner] != 3} {
      fail "$flavour: banned cells found at [dict size $by_corner] corners, not at SS, TT and FF"
    }
    set drives [llength [lsearch -all -regexp $names {xp33_}]]
    set gates [lsearch -all -inline -regexp $names {^(AO|OA)33x}]
    puts [format "%-5s %3d cells banned: %d of drive xp33 and %s" $flavour [llength $names] $drives [join $gates ", "]]
    dict set banned $flavour $names
  }
  return $banned
}

# capacitance of each layer in the layer RC script: {layer value}, and the wire averages
proc layer_rc {text} {
  set values {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+).*-capacitance\s+(\S+)} $line -> layer value]} {
      dict set values $layer $value
    } elseif {[regexp {^\s*set_wire_rc\s+-(signal|clock)\s.*-capacitance\s+(\S+)} $line -> kind value]} {
      dict set values $kind $value
    }
  }
  return $values
}

proc scale_layer_rc {text} {
  upvar #0 signal_factor signal_factor clock_factor clock_factor
  set lines {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\s*set_layer_rc\s+-layer\s+(\S+).*-capacitance\s+)(\S+)(.*)$} $line -> head layer value tail]} {
      set line "$head[scaled $value [factor_of $layer]]$tail"
    } elseif {[regexp {^(\s*set_wire_rc\s+-(signal|clock)\s.*-capacitance\s+)(\S+)(.*)$} $line -> head kind value tail]} {
      set line "$head[scaled $value [set ${kind}_factor]]$tail"
    }
    lappend lines $line
  }
  return [join $lines "\n"]
}

# the extraction rules: every table of metal N (over, under, diagonal and over-under) gives
# distance, coupling and fringe capacitance and resistance; the resistance tables hold none
proc scale_rules {text} {
  set layer ""
  set kind ""
  set out {}
  foreach line [split $text "\n"] {
    if {[regexp {^Metal\s+(\d+)\s+(RESOVER|OVER|UNDER|DIAGUNDER)} $line -> number kind]} {
      set layer M$number
    } elseif {$layer ne "" && $kind ne "RESOVER"
        && [regexp {^(\S+) (\S+) (\S+) (\S+)$} $line -> distance coupling fringe resistance]
        && [string is double -strict $coupling] && [string is double -strict $fringe]} {
      set factor [factor_of $layer]
      set line "$distance [scaled $coupling $factor] [scaled $fringe $factor] $resistance"
    }
    lappend out $line
  }
  return [join $out "\n"]
}

# every capacitance entry of the copy against the installed one, and every other number equal
proc verify {installed kit} {
  upvar #0 layer_factors layer_factors signal_factor signal_factor clock_factor clock_factor tolerance tolerance
  set failures 0

  set before [layer_rc [read_text $installed/setRC.tcl]]
  set after [layer_rc [read_text $kit/setRC.tcl]]
  puts "layer RC, capacitance in fF/um"
  dict for {layer value} $before {
    set wanted [expr {$layer eq "signal" ? $signal_factor : $layer eq "clock" ? $clock_factor : [factor_of $layer]}]
    if {![dict exists $after $layer]} {
      puts "FAIL $layer: missing from $kit/setRC.tcl"
      incr failures
      continue
    }
    set ratio [expr {[dict get $after $layer] / $value}]
    set verdict [expr {abs($ratio - $wanted) <= $tolerance * $wanted ? "PASS" : "FAIL"}]
    puts [format "%s %-6s %12.6g -> %12.6g  x%.4f (required x%.4f)" $verdict $layer $value [dict get $after $layer] $ratio $wanted]
    if {$verdict eq "FAIL"} {
      incr failures
    }
  }
  set plain_before [regsub -all -- {-capacitance\s+\S+} [read_text $installed/setRC.tcl] ""]
  set plain_after [regsub -all -- {-capacitance\s+\S+} [read_text $kit/setRC.tcl] ""]
  if {$plain_before ne $plain_after} {
    puts "FAIL setRC.tcl: a line other than a capacitance differs"
    incr failures
  }

  set lines_before [split [read_text $installed/rcx_patterns.rules] "\n"]
  set lines_after [split [read_text $kit/rcx_patterns.rules] "\n"]
  if {[llength $lines_before] != [llength $lines_after]} {
    puts "FAIL rcx_patterns.rules: [llength $lines_before] lines installed, [llength $lines_after] in the copy"
    return [incr failures]
  }
  set layer ""
  set kind ""
  set sums {}
  set wrong {}
  foreach old $lines_before new $lines_after {
    if {[regexp {^Metal\s+(\d+)\s+(RESOVER|OVER|UNDER|DIAGUNDER)} $old -> number kind]} {
      set layer M$number
    }
    if {$layer eq "" || $kind eq "RESOVER" || ![regexp {^(\S+) (\S+) (\S+) (\S+)$} $old -> distance coupling fringe resistance]
        || ![string is double -strict $coupling] || ![string is double -strict $fringe]} {
      if {$old ne $new} {
        lappend wrong "line differs outside the capacitance tables: $new"
      }
      continue
    }
    if {![regexp {^(\S+) (\S+) (\S+) (\S+)$} $new -> new_distance new_coupling new_fringe new_resistance]} {
      lappend wrong "$layer: unreadable line $new"
      continue
    }
    if {$new_distance != $distance || $new_resistance != $resistance} {
      lappend wrong "$layer: distance or resistance changed in $new"
    }
    set factor [factor_of $layer]
    foreach {value new_value} [list $coupling $new_coupling $fringe $new_fringe] {
      if {abs($new_value - $value * $factor) > $tolerance * abs($value * $factor)} {
        lappend wrong "$layer: $value became $new_value, not x$factor"
      }
    }
    if {![dict exists $sums $layer]} {
      dict set sums $layer {0 0}
    }
    lassign [dict get $sums $layer] sum_before sum_after
    dict set sums $layer [list [expr {$sum_before + $coupling + $fringe}] [expr {$sum_after + $new_coupling + $new_fringe}]]
  }
  puts "extraction rules, sum of the coupling and fringe entries of each layer's tables, in the rules' units"
  foreach layer [lsort -dictionary [dict keys $sums]] {
    lassign [dict get $sums $layer] sum_before sum_after
    if {$sum_before == 0} {
      continue
    }
    set ratio [expr {$sum_after / $sum_before}]
    set wanted [factor_of $layer]
    set faults [llength [lsearch -all -glob $wrong "$layer:*"]]
    set verdict [expr {abs($ratio - $wanted) <= $tolerance * $wanted && !$faults ? "PASS" : "FAIL"}]
    puts [format "%s %-6s %12.6g -> %12.6g  x%.4f (required x%.4f)" $verdict $layer $sum_before $sum_after $ratio $wanted]
    if {$verdict eq "FAIL"} {
      incr failures
    }
  }
  foreach fault [lrange $wrong 0 9] {
    puts "FAIL $fault"
  }
  if {[llength $wrong] && !$failures} {
    incr failures
  }
  foreach layer [dict keys $layer_factors] {
    if {![dict exists $sums $layer]} {
      puts "FAIL $layer: no capacitance table in the extraction rules"
      incr failures
    }
  }
  return $failures
}

# arguments
set verify_only [expr {[lindex $argv 0] eq "-verify"}]
if {$verify_only} {
  set argv [lrange $argv 1 end]
}
if {[llength $argv] != 2} {
  fail "usage: tclsh kit_update.tcl ?-verify? INSTALLED_PLATFORM KIT_PLATFORM"
}
lassign $argv installed kit
foreach file {setRC.tcl rcx_patterns.rules config.mk} {
  if {![file exists $installed/$file]} {
    fail "$installed/$file is missing"
  }
}

if {!$verify_only} {
  file delete -force $kit
  file mkdir [file dirname $kit]
  exec cp -rL $installed $kit
  foreach file {setRC.tcl rcx_patterns.rules config.mk} {
    file attributes $kit/$file -permissions u+w
  }

  # don't-use list
  set banned [banned_cells $installed]
  set names [lsort -unique [concat {*}[dict values $banned]]]
  write_text $kit/banned_cells.txt "[join $names "\n"]\n"
  set channel [open $kit/config.mk a]
  puts $channel "\n# kit update: cells banned in every Vt flavour"
  puts $channel "export DONT_USE_CELLS += [join $names " "]"
  close $channel
  puts "[llength $names] cells banned in all, listed in $kit/banned_cells.txt"

  # wire capacitance
  write_text $kit/setRC.tcl [scale_layer_rc [read_text $installed/setRC.tcl]]
  write_text $kit/rcx_patterns.rules [scale_rules [read_text $installed/rcx_patterns.rules]]
}

# a copy that fails keeps no list, so that make builds it again
set failures [verify $installed $kit]
if {$failures} {
  if {!$verify_only} {
    file delete $kit/banned_cells.txt
  }
  fail "$failures capacitance figures of $kit are not scaled as required"
}
if {![file exists $kit/banned_cells.txt] || [file size $kit/banned_cells.txt] == 0} {
  fail "$kit/banned_cells.txt is missing or empty"
}
puts "PASS kit update: $kit"
