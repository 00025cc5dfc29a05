# Repeaters on routed trunk nets near the bus plan's segment limit

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
stage_load route
set block [ord::get_db_block]
source $::env(PNR_NET_LAYERS_HOOK)

# Split points on the routed paths
# The measure is the bus plan check's own, on the route stage's DEF.
set plan_file $::build/repeat_plan.txt
set reroute_file $::build/repeat_reroute.txt
puts [exec python3 scripts/trunk_repeaters.py --def $::build/route.def --plan $plan_file --reroute $reroute_file]
set repeaters {}
set plan [open $plan_file]
foreach line [split [read $plan] \n] {
  if {$line eq "" || [string match #* $line]} continue
  lappend repeaters $line
}
close $plan

# Held nets off the planned layers, with the signal nets around them, are routed again
# in the same round. Clock nets keep their wires.
proc read_reroutes {path} {
  set nets {}
  set file [open $path]
  foreach name [split [read $file] \n] {
    if {$name eq "" || [string match #* $name]} continue
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      error "repeat: net $name is not in the design"
    }
    if {[$net getSigType] eq "SIGNAL"} {
      lappend nets $net
    }
  }
  close $file
  return $nets
}
set reroutes [read_reroutes $reroute_file]

if {[llength $repeaters] || [llength $reroutes]} {
  remove_fillers
  global_route -start_incremental

  # One repeater a net, driving the loads beyond its split point
  # The repeater's output net keeps the trunk layers, so that the incremental route
  # does not drop it to the lower layers.
  set buffer_cell BUFx4_ASAP7_75t_R
  set new_insts {}
  set changed_nets {}
  foreach entry $repeaters {
    set loads [lassign $entry net_name x y]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "repeat: net $net_name is not in the design"
    }
    set pins {}
    foreach name $loads {
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        error "repeat: load pin $name of $net_name is not in the design"
      }
      lappend pins {*}$pin
    }
    set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [list $x $y] \
      -buffer_name trunk_repeater -net_name trunk_repeater]
    set inst [$block findInst [get_full_name $buffer]]
    set new_net [[$inst findITerm Y] getNet]
    net_layers_set [list $new_net] M4-M7
    lappend new_insts $inst
    lappend changed_nets $net $new_net
  }
  puts "repeat: [llength $new_insts] repeaters inserted"

  # Legalize the repeaters alone
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_insts} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  foreach inst $new_insts {
    set box [$inst getBBox]
    puts [format "  %s at (%.2f, %.2f) on %s" [$inst getName] [um [$box xMin]] [um [$box yMin]] \
      [[[$inst findITerm Y] getNet] getName]]
  }

  # Route the split nets again
  puts "repeat: [llength $reroutes] nets routed again around wire off the planned layers"
  foreach net [concat $changed_nets $reroutes] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::build/repeat_drc.rpt -verbose 1
  place_fillers
  check_placement
} else {
  puts "repeat: no trunk net near its limit or off the planned layers"
}

puts "repeat: trunk layers on [net_layers_count] nets"
stage_check {macros supply}
stage_save repeat

# Nets still near or over their limit after the round; one over it stops the flow.
if {[catch {exec python3 scripts/trunk_repeaters.py --def $::build/repeat.def} result]} {
  puts $result
  error "repeat: trunk nets remain over their segment limit"
}
puts $result
