# Global and detailed routing of the wgc block

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
stage_load clock
set block [ord::get_db_block]

# Trunk layers
# The trunk nets that the bus plan holds to its layers keep to M4 to M7 (horizontal M4
# and M6, vertical M5 and M7) apart from the wire into their pins. make lists them from
# the clock-stage layout, and the router's own per-net setting comes from a hook.
source $::env(PNR_NET_LAYERS_HOOK)
set trunk_nets {}
set trunk_file [open $::build/trunk_nets.txt]
foreach name [split [read $trunk_file] \n] {
  if {$name eq "" || [string match #* $name]} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "trunk net $name is not in the design"
  }
  lappend trunk_nets $net
}
close $trunk_file
if {![llength $trunk_nets]} {
  error "no trunk nets in $::build/trunk_nets.txt"
}
net_layers_set $trunk_nets M4-M7
puts "route: trunk layers M4-M7 set on [llength $trunk_nets] nets"

# Global route
# Signals stay on M2 to M7 (setup_layers); M8 and M9 carry the power mesh alone.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $::build/route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on global routes
# Hold is repaired to 10 ps, 2 ps over the ECO stage's aim. Extraction reads some
# endpoints a few ps worse than these estimates, and the ECO round takes those.
repair_electrical
repair_setup_and_hold 5 10
# Timing repair may take out a buffer that cut a long wire, so long wires are cut again.
repair_electrical
stations_home
detailed_placement
check_placement
global_route -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

puts "route: trunk layers on [net_layers_count] nets after repair"

# Detailed route
detailed_route -output_drc $::build/route_drc.rpt -verbose 1

# Filler cells
# Every row is filled, taps kept, as the decks want.
place_fillers
check_placement

report_design_area
stage_check {macros supply}
stage_save route
