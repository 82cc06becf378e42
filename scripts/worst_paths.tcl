set platform $::env(PLATFORM_DIR)
set corner $::env(PATHS_CORNER)
set path_count 10

# one corner a session, since with several loaded the fast corner gets slow delays
set checks {slow {SS setup max} fast {FF hold min}}
if {![dict exists $checks $corner]} {
  error "worst paths: corner $corner has no check, only slow (setup) and fast (hold)"
}
lassign [dict get $checks $corner] tag check delay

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
read_def $::env(PATHS_DEF)

set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
read_spef $::env(PATHS_SPEF)
set_propagated_clock [all_clocks]

# a path's cells after the launching register, split into logic and the cells that only
# buffer or delay (buffers, inverters, hold cells)
proc path_cells {path_end} {
  set logic 0
  set buffers 0
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set inst [get_cells -quiet -of_objects $pin]
    if {![llength $inst]} {
      continue
    }
    set master [get_property $inst ref_name]
    set name [get_name $inst]
    if {$name eq $previous || [get_property $pin direction] ne "output"} {
      continue
    }
    set previous $name
    if {[regexp {^(fakeram|DFF|SDF|DHL|DLL|ICG|ASYNC)} $master]} {
      continue
    }
    if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      incr buffers
    } else {
      incr logic
    }
  }
  return [list $logic $buffers]
}

# the pin's cell and pin name, without the register suffix that synthesis adds
proc pin_label {pin} {
  set name [get_full_name $pin]
  regsub -all {\\} $name {} name
  regsub {\$_[A-Z_]+_/} $name {/} name
  return $name
}

# the worst of every clock group, then the worst of them all
set path_ends [lrange [find_timing_paths -path_delay $delay -group_path_count $path_count \
  -endpoint_path_count 1 -sort_by_slack] 0 [expr {$path_count - 1}]]

set rows {}
foreach path_end $path_ends {
  set start [pin_label [get_property $path_end startpoint]]
  set end [pin_label [get_property $path_end endpoint]]
  set slack [format %.1f [get_property $path_end slack]]
  lassign [path_cells $path_end] logic buffers
  set first [lindex [get_property $path_end points] 0]
  set launch [get_cells -quiet -of_objects [get_property $first pin]]
  set capture [get_cells -quiet -of_objects [get_property $path_end endpoint]]
  set sram_ends {}
  if {[llength $launch] && [string match fakeram* [get_property $launch ref_name]]} {
    lappend sram_ends from
  }
  if {[llength $capture] && [string match fakeram* [get_property $capture ref_name]]} {
    lappend sram_ends into
  }
  lappend rows [list $start $end $slack $logic $buffers [expr {[llength $sram_ends] ? [join $sram_ends ", "] : "no"}]]
}

# reStructuredText table, columns as wide as their longest entry
set header [list "start" "end" "slack (ps)" "logic depth" "buffers" "SRAM"]
set widths {}
for {set column 0} {$column < [llength $header]} {incr column} {
  set width [string length [lindex $header $column]]
  foreach row $rows {
    set width [expr {max($width, [string length [lindex $row $column]])}]
  }
  lappend widths $width
}
proc rst_line {row widths} {
  set cells {}
  foreach value $row width $widths {
    lappend cells [format "%-*s" $width $value]
  }
  return "   [string trimright [join $cells "  "]]"
}
set rule [rst_line [lmap width $widths {string repeat = $width}] $widths]

set out [open $::env(PATHS_RST) w]
regexp {([a-z]+)\.sdc$} $::env(PATHS_SDC) -> mode
puts $out ".. table:: Worst $check paths, $mode mode at $tag"
puts $out ""
puts $out $rule
puts $out [rst_line $header $widths]
puts $out $rule
foreach row $rows {
  puts $out [rst_line $row $widths]
}
puts $out $rule
puts $out ""
close $out
puts "worst $check slack at $tag: [lindex $rows 0 2] ps, table in $::env(PATHS_RST)"
