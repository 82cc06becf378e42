# clock tree measurement on a routed DEF, one mode and one corner a session: insertion delay and skew
# of every clock, the port registers against the mean arrival, and, where the SDC limits the slew of
# clock paths, the slew at every pin of the tree; where CLOCK_TARGET_MEAN_PS gives the mean core_clk
# insertion of a reference build, the mean is held to it within CLOCK_TARGET_TOLERANCE_PS
set platform $::env(PLATFORM_DIR)
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set port_skew_limit [expr {[info exists ::env(PORT_SKEW_PS)] ? $::env(PORT_SKEW_PS) : 30.0}]
set target_mean [expr {[info exists ::env(CLOCK_TARGET_MEAN_PS)] ? $::env(CLOCK_TARGET_MEAN_PS) : ""}]
set target_tolerance [expr {[info exists ::env(CLOCK_TARGET_TOLERANCE_PS)] ? $::env(CLOCK_TARGET_TOLERANCE_PS) : 5.0}]
if {[info exists ::env(CLOCK_TARGET_MEAN_PS)] && \
  (![string is double -strict $target_mean] || ![string is double -strict $target_tolerance])} {
  error "CLOCK_TARGET_MEAN_PS '$target_mean' and CLOCK_TARGET_TOLERANCE_PS '$target_tolerance' must be numbers"
}

# the SDC's clock path slew limits and the ports that get a budget are kept as it sets them
set ::clock_path_limits {}
set ::budget_ports {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {[lsearch -exact $args -clock_path] >= 0} {
    set values [lsearch -all -inline -regexp $args {^[0-9.eE+-]+$}]
    lappend ::clock_path_limits [list [lindex $values 0] [lmap object [lindex $args end] {get_name $object}]]
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}
foreach command {set_input_delay set_output_delay} {
  rename $command sdc_$command
  proc $command {args} "
    foreach object \[lindex \$args end\] { dict set ::budget_ports \[get_name \$object\] 1 }
    uplevel 1 \[list sdc_$command {*}\$args\]
  "
}

# libraries of the corner
set tags {slow SS typical TT fast FF}
if {![dict exists $tags $corner]} {
  error "unknown corner $corner"
}
set tag [dict get $tags $corner]
foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
  read_lef $lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(CLOCK_DEF)

set ::clock_tree_built 1
foreach sdc $::env(CLOCK_SDC) {
  read_sdc $sdc
}
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "NOTE parasitics: estimated from placement, no SPEF given"
}
set_propagated_clock [all_clocks]

set failures 0
set passes 0
proc result {name ok detail} {
  upvar #0 failures failures passes passes
  if {$ok} {
    puts "PASS $name: $detail"
    incr passes
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}
proc ps {seconds} {
  expr {$seconds * 1e12}
}

# the tree of a clock port in the database: buffers, inverters and gates are walked through,
# and every other input that the clock reaches is a sink
proc clock_tree {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set tree {}
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[regexp {^(BUF|INV|ICG|HB|CKINV)} [[$inst getMaster] getName]]} {
        if {[regexp {^ICG} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
          continue
        }
        lappend tree $name
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend tree "[$inst getName]/[[$output getMTerm] getName]"
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend sinks [list $name [[$inst getMaster] isBlock]]
      }
    }
  }
  return [list $tree $sinks]
}

set limits_used 0
set target_checked 0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set sources [get_property $clock sources]
  if {![llength $sources]} {
    continue
  }
  set port [get_name [lindex $sources 0]]
  lassign [clock_tree $port] tree sinks

  # insertion delay and skew at the registers, midway between the early and late rising arrival
  # at each clock pin
  set latencies {}
  set macro_latencies {}
  foreach sink $sinks {
    lassign $sink name is_macro
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      error "clock tree: $name is not in the timing graph"
    }
    set name [get_full_name $pin]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq "" || abs($late) > 1e6 || abs($early) > 1e6} {
      continue
    }
    set arrival [expr {($late + $early) / 2.0}]
    if {$is_macro} {
      dict set macro_latencies $name $arrival
    } else {
      dict set latencies $name $arrival
    }
  }
  if {![dict size $latencies]} {
    result clock_tree/$clock_name 0 "no register reached from $port"
    continue
  }
  set values [dict values $latencies]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "CLOCK %s %s %s: %d registers, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps, %d tree pins" \
    $mode $corner $clock_name [llength $values] $low $high $mean [expr {$high - $low}] [llength $tree]]
  dict for {name arrival} $macro_latencies {
    puts [format "MACRO %s %s %s: %.1f ps, %+.1f ps from the mean" $mode $corner $name $arrival [expr {$arrival - $mean}]]
  }
  if {$target_mean ne "" && $clock_name eq "core_clk"} {
    result insertion/$mode/$corner/$clock_name [expr {abs($mean - $target_mean) <= $target_tolerance}] \
      [format "mean %.1f ps, target %.1f ps, within %.1f ps" $mean $target_mean $target_tolerance]
    set target_checked 1
  }

  # registers on port paths, held to the mean arrival
  set port_registers {}
  set inputs [get_ports -quiet [lmap port [dict keys $::budget_ports] {expr {[get_property [get_ports $port] direction] eq "input" ? $port : [continue]}}]]
  set outputs [get_ports -quiet [lmap port [dict keys $::budget_ports] {expr {[get_property [get_ports $port] direction] eq "output" ? $port : [continue]}}]]
  if {[llength $inputs]} {
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
      set name [get_full_name [$path pin]]
      set clock_pin "[string range $name 0 [string last / $name]]CLK"
      if {[dict exists $latencies $clock_pin]} {
        dict set port_registers $clock_pin 1
      }
    }
  }
  if {[llength $outputs]} {
    foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
      set name [get_full_name [get_property $path startpoint]]
      if {[dict exists $latencies $name]} {
        dict set port_registers $name 1
      }
    }
  }
  set worst 0.0
  set worst_name ""
  foreach name [dict keys $port_registers] {
    set offset [expr {[dict get $latencies $name] - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_name $name
    }
  }
  if {[dict size $port_registers]} {
    result port_registers/$mode/$corner/$clock_name [expr {abs($worst) <= $port_skew_limit}] \
      [format "%d registers, farthest %+.1f ps from the mean (%s), limit %.0f ps" \
        [dict size $port_registers] $worst $worst_name $port_skew_limit]
  }

  # slew at every pin of the tree against the SDC's limit for this clock
  set limit ""
  foreach entry $::clock_path_limits {
    lassign $entry value clocks
    if {$clock_name in $clocks} {
      set limit [expr {$limit eq "" ? $value : min($limit, $value)}]
    }
  }
  set worst 0.0
  set worst_name ""
  set over 0
  foreach name [concat $tree [lmap sink $sinks {lindex $sink 0}]] {
    set slew [get_property [get_pins $name] slew_max]
    if {$slew eq ""} {
      continue
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_name $name
    }
    if {$limit ne "" && $slew > $limit} {
      incr over
    }
  }
  if {$limit eq ""} {
    puts [format "NOTE clock_slew/%s/%s/%s: no clock path limit in the SDC, worst %.1f ps at %s" \
      $mode $corner $clock_name $worst $worst_name]
  } else {
    incr limits_used
    result clock_slew/$mode/$corner/$clock_name [expr {$over == 0}] \
      [format "%d pins over %.1f ps, worst %.1f ps at %s" $over $limit $worst $worst_name]
  }
}

if {$target_mean ne "" && !$target_checked} {
  result insertion/$mode/$corner/core_clk 0 [format "no insertion measured, target %.1f ps" $target_mean]
}

puts "clock tree $mode $corner: $passes passed, $failures failed"
if {$failures} {
  exit 1
}
