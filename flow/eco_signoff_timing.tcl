# cell and memory views of each corner, the flavours that the flow reads, then the database
proc read_signoff_design {platform corners database} {
  define_corners {*}$corners
  foreach corner $corners {
    set tag [dict get {slow SS typical TT fast FF} $corner]
    foreach flavour {LVT SLVT} {
      foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${tag}_nldm_2*.lib*]] {
        read_liberty -corner $corner $lib
      }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
  }
  read_db $database
  source $platform/setRC.tcl
}

# the port delays refer to the register nearest the mean clock arrival, which the SDC looks up
# as it is read, so the parasitics must be read first
proc read_signoff_constraints {sdc} {
  set ::clock_tree_built 1
  read_sdc $sdc
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation

  # the router's timer delays a gate whose inputs share one net as if they switched together,
  # which sign-off's timer does not (11 ps on one AO32 of the worst path); that setting is the
  # tool's own and comes from the file that PNR_TIMING_TCL names
  source $::env(PNR_TIMING_TCL)
}

# sign-off's own extraction of the routed database, one file for each corner; the router's
# extraction with the same rules reads about 10% more wire capacitance than it does
proc read_signoff_parasitics {folder corners} {
  foreach corner $corners {
    read_spef -corner $corner $folder/[dict get {slow SS typical TT fast FF} $corner].spef
  }
}

# the named nets of a SPEF file, with its header and name map
proc write_spef_nets {source target nets} {
  foreach net $nets {
    dict set wanted $net 1
  }
  set input [open $source]
  set output [open $target w]
  set names {}
  set header 1
  set keep 1
  while {[gets $input line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set header 0
      set name [lindex [split $line] 1]
      if {[dict exists $names $name]} {
        set name [dict get $names $name]
      }
      set keep [dict exists $wanted [regsub -all {\\(.)} $name {\1}]]
    } elseif {$header && [regexp {^(\*[0-9]+) (.*)$} $line -> index name]} {
      dict set names $index $name
    }
    if {$keep} {
      puts $output $line
    }
  }
  close $input
  close $output
}

proc read_spef_corners {spef corners} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# a routed database whose nets changed after sign-off extracted it: sign-off's figures, and
# the router's own extraction for the changed nets alone
proc read_routed_parasitics {rules folder corners nets spef} {
  read_signoff_parasitics $folder $corners
  if {[llength $nets]} {
    extract_parasitics -ext_model_file $rules
    write_spef -nets $nets $spef
    read_spef_corners $spef $corners
  }
}

# a change that is placed and globally routed but not yet detail routed: estimates from the
# global routes for its nets without wires, over sign-off's figures and the extraction of an
# earlier routed round; extraction would stop at the open nets
proc read_placed_parasitics {folder corners nets routed_spef spef} {
  estimate_parasitics -global_routing -spef_file $spef
  read_signoff_parasitics $folder $corners
  if {[file exists $routed_spef]} {
    read_spef_corners $routed_spef $corners
  }

  set unrouted {}
  foreach name $nets {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] eq "NULL"} {
      lappend unrouted $name
    }
  }
  foreach corner $corners {
    set estimate $spef
    if {[llength $corners] > 1} {
      set estimate [file rootname $spef]_$corner.spef
    }
    write_spef_nets $estimate $estimate.nets $unrouted
    read_spef -corner $corner $estimate.nets
  }
}

proc failing_endpoints {corner delay} {
  llength [find_timing_paths -corner $corner -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
}

proc report_signoff_timing {stage corners} {
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts [format "TIMING %-10s %-7s setup %7.1f ps %5d failing   hold %7.1f ps %5d failing" $stage $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [failing_endpoints $corner max] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] [failing_endpoints $corner min]]
  }
}
