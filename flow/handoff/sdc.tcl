# Constraints of one mode on the final layout, port slacks and paths between the clocks

source [file join [file dirname [info script]] port_timing.tcl]

set mode $::env(HANDOFF_MODE)

# Both corners are loaded, so that the budgets' reference registers suit each of them.
define_corners SS FF
foreach corner {SS FF} libs [list $::env(HANDOFF_SS_LIBS) $::env(HANDOFF_FF_LIBS)] {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HANDOFF_ODB)
foreach corner {SS FF} {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}

# Block constraints, or with HANDOFF_SDC_IN the stand-alone file made from them
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
if {[info exists ::env(HANDOFF_SDC_IN)]} {
  read_sdc $::env(HANDOFF_SDC_IN)
} else {
  read_sdc $::env(HANDOFF_SDC)
  write_sdc $::env(HANDOFF_SDC_RAW)
}

write_port_slacks $::env(HANDOFF_SLACKS) {SS FF}

# Paths between the clocks: setup at SS and hold at FF
if {[info exists ::env(HANDOFF_CROSSINGS)]} {
  set report [open $::env(HANDOFF_CROSSINGS) w]
  foreach from [all_clocks] {
    foreach to [all_clocks] {
      if {$from eq $to} continue
      foreach side {max min} corner {SS FF} {
        puts $report "[get_name $from] to [get_name $to], $side paths at $corner, mode $mode"
        with_output_to_variable paths [list report_checks -from $from -to $to -path_delay $side \
          -corner $corner -group_path_count 3 -digits 1]
        puts $report $paths
      }
    }
  }
  close $report
}
