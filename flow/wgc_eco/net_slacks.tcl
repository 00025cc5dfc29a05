# Worst setup and hold slack through each named net, on the flow's extraction

source [file join [file dirname [info script]] .. wgc setup.tcl]
set ::clock_tree_built 1

read_db $::env(ECO_ODB)
setup_layers
stage_read_constraints
extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules

set names {}
set handle [open $::env(ECO_NET_LIST)]
foreach line [split [read $handle] \n] {
  if {[string trim $line] ne "" && ![string match "#*" $line]} {
    lappend names [lindex $line 0]
  }
}
close $handle

proc worst {net kind} {
  set ends [find_timing_paths -through $net -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
  set best ""
  foreach end $ends {
    set slack [$end slack]
    if {$best eq "" || $slack < $best} {
      set best $slack
    }
  }
  if {$best eq ""} {
    return "untimed"
  }
  return [format "%.1f" [expr {$best * 1e12}]]
}

set out [open $::env(ECO_SLACKS) w]
puts $out "net setup_ps hold_ps"
foreach name $names {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    puts $out "$name absent absent"
    continue
  }
  puts $out "$name [worst $net max] [worst $net min]"
}
close $out
puts "net_slacks: [llength $names] nets written to $::env(ECO_SLACKS)"
