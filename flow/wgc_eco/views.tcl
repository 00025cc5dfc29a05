# Netlist and timing of the ECO database
# The extraction here is the flow's own; sign-off extracts again from the layout.

source [file join [file dirname [info script]] .. wgc setup.tcl]
set ::clock_tree_built 1

read_db $::env(ECO_ODB)
write_verilog $::env(ECO_NETLIST)
setup_layers
stage_read_constraints

extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew and %d load misses" [worst_slack -max] [worst_slack -min] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
report_check_types -max_slew -max_capacitance -violators
# the change's own paths: the drain register's by default, or the nets that ECO_REPORT_NETS names
set max_nets eco_drain_n*
set min_nets eco_drain_n
if {[info exists ::env(ECO_REPORT_NETS)]} {
  set max_nets $::env(ECO_REPORT_NETS)
  set min_nets $::env(ECO_REPORT_NETS)
}
report_checks -path_delay max -through [get_nets $max_nets] -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -through [get_nets $min_nets] -format full_clock_expanded
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
