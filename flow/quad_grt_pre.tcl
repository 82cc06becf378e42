# wires between the band and the blocks' pins that run far along the band go on M6 and M7, which
# are a third used over the blocks' south strip, and leave M2 and M4 of the band to its own logic.
# Each such path is followed through buffers and inverters from the block's pin, and a net of it
# is moved when its extent along the band reaches QUAD_LONG_NET_UM and the block's pin is one of
# QUAD_LONG_NET_PINS (port names, with commas between).
source $::env(PNR_NET_LAYERS_TCL)

proc quad_is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc quad_extent {net} {
  set xs {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {$ok} {
      lappend xs $x
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] ok x y
    if {$ok} {
      lappend xs $x
    }
  }
  if {[llength $xs] < 2} {
    return 0
  }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}
}

# nets on the way into a block's input, back through repeaters, and out of its outputs, forward
proc quad_block_paths {block} {
  set nets {}
  set todo {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "exa_pipe"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [lsearch -exact [split $::env(QUAD_LONG_NET_PINS) ,] [regsub {\[\d+\]$} [[$iterm getMTerm] getName] ""]] < 0} {
        continue
      }
      lappend todo [list $net [expr {[$iterm isInputSignal] ? "in" : "out"}]]
    }
  }
  while {[llength $todo]} {
    lassign [lindex $todo end] net way
    set todo [lrange $todo 0 end-1]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![quad_is_repeater $inst]} {
        continue
      }
      if {$way eq "in" && [$iterm isOutputSignal]} {
        foreach other [$inst getITerms] {
          if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
            lappend todo [list [$other getNet] in]
          }
        }
      } elseif {$way eq "out" && [$iterm isInputSignal]} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend todo [list [$other getNet] out]
          }
        }
      }
    }
  }
  return $nets
}

set quad_block [ord::get_db_block]
set quad_micron [$quad_block getDbUnitsPerMicron]
set quad_long [expr {$::env(QUAD_LONG_NET_UM) * $quad_micron}]
set quad_moved {}
dict for {name net} [quad_block_paths $quad_block] {
  if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial] && [quad_extent $net] >= $quad_long} {
    lappend quad_moved $name
  }
}
route_nets_on_layers $quad_moved $::env(QUAD_LONG_NET_LAYERS)
puts "long nets to and from the blocks on $::env(QUAD_LONG_NET_LAYERS): [llength $quad_moved]"
