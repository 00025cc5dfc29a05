# Latest arrival and setup slack at the driver of every net of release 1.2's final layout,
# at SS on the flow's extraction; the spare-cell mapping keeps its new paths within them.

source [file join [file dirname [info script]] .. wgc setup.tcl]
set ::clock_tree_built 1
read_db $::env(ECO_BASE_ODB)
setup_layers
stage_read_constraints
extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules

set out [open $::env(ECO_ARRIVALS) w]
foreach net [[ord::get_db_block] getNets] {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} continue
    set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    puts $out "[$net getName] $arrival [get_property $pin slack_max]"
  }
}
close $out
