# ECO round on the routed wgc database

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
stage_load repeat
set block [ord::get_db_block]

# The routed database goes out unchanged first, because extraction drops the router's
# metal patches from the database; a round below writes it again.
stage_save final

# Parasitics of the routed wires
# Faults that the router left only warn here, so that timing can still be read.
extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
unset_case_analysis [get_ports scan_en]
set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
  + [sta::max_fanout_violation_count]}]
set_case_analysis 0 [get_ports scan_en]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew, load and fanout misses" $setup_slack $hold_slack $limit_misses]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# Trunk layers
# The route stage's layer ranges are stored with the database and carry over to the
# incremental routes below; a database without them would route the trunks freely.
source $::env(PNR_NET_LAYERS_HOOK)
set held_nets [net_layers_count]
puts "eco: trunk layers on $held_nets nets"
if {!$held_nets} {
  error "no net of the routed database carries its trunk layers"
}

# The block keeps 5 ps of hold at FF for a top's flat timing. On the worst endpoints of
# run 025 sign-off read 0.1 to 2.1 ps less hold than this extraction, so a round starts
# below 8 ps and repairs to 8 ps. Input ports carry their own flow margin in the
# constraints, for the reference register that sign-off picks.
set hold_target 8.0

# Hold buffers on paths short of setup
# The clock and route stages pad hold against estimated wires, and some of that padding
# outlives its need once the wires are extracted. On the 1 GHz grade's first layout (run
# 064) the ingress trace paths missed setup by up to 3 ps behind three hold buffers, on
# which sign-off read +31 ps of hold. After the setup repair, the hold buffers on paths
# still within 5 ps of missing setup go, and the hold repair puts back what the extracted
# wires need.
proc take_excess_hold_buffers {} {
  set excess {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 5.0] {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL" || $inst eq ""} continue
      set name [get_full_name $inst]
      if {[regexp {^hold[0-9]+$} $name] && $name ni $excess} {
        lappend excess $name
      }
    }
  }
  if {[llength $excess]} {
    remove_buffers {*}$excess
  }
  puts "eco: [llength $excess] hold buffers taken off paths within 5 ps of missing setup"
}

if {$setup_slack < 0 || $hold_slack < $hold_target || $limit_misses > 0} {
  # Repair on extracted parasitics, then route the changed nets again
  remove_fillers
  global_route -start_incremental


  repair_electrical
  repair_setup_and_hold 5 $hold_target take_excess_hold_buffers
  repair_electrical
  stations_home
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $::build/eco_drc.rpt -verbose 1
  place_fillers
  check_placement
  stage_save final

  extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
  puts [format "eco: after the round, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
} else {
  puts "eco: nothing to repair"
}

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
