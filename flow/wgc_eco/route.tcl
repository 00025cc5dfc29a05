# Route of the changed nets of a metal-only ECO in a scratch layout
# Every other net of the scratch DEF is special, so the routers see its wiring as fixed
# shapes and route only the plain nets.

source [file join [file dirname [info script]] .. wgc setup.tcl]

set scratch_def $::env(ECO_SCRATCH_DEF)
set routed_def $::env(ECO_ROUTED_DEF)
set drc_report $::env(ECO_DRC_REPORT)

read_def $scratch_def
set block [ord::get_db_block]

# Nets to route
set changed {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    lappend changed [$net getName]
  }
}
puts "eco_route: [llength $changed] nets to route: [lrange $changed 0 19]"
if {![llength $changed]} {
  error "the scratch layout has no plain net to route"
}

# Layers
# The changed nets stay on M2 to M5, so that the masks of M6 and above keep their
# shapes; the clock range too, since a changed net can be a clock net.
set_routing_layers -signal M2-M5 -clock M2-M5

global_route -verbose

file delete -force $drc_report
detailed_route -output_drc $drc_report -top_routing_layer M5 -verbose 1

# Violations left by the router
if {![file exists $drc_report]} {
  error "detailed route wrote no report $drc_report"
}
# The held wires meet the spacing keep-outs of the non-default rules, which the router
# reports too; only violations that involve a changed net count.
set changed_set [dict create]
foreach name $changed {
  dict set changed_set $name 1
}
set violations 0
set held_only 0
set report [open $drc_report]
while {[gets $report line] >= 0} {
  if {[string match "*srcs:*" $line]} {
    set involved 0
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      if {[dict exists $changed_set [string map {\\ ""} $name]]} {
        set involved 1
      }
    }
    if {$involved} {
      incr violations
    } else {
      incr held_only
    }
  }
}
close $report
puts "eco_route: $violations detailed-route violations on changed nets, $held_only between held wires and keep-outs"
if {$violations} {
  error "detailed route left $violations violations, see $drc_report"
}

# Wiring of every changed net
set unrouted {}
foreach name $changed {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "no wiring on [llength $unrouted] changed nets: [lrange $unrouted 0 9]"
}

# Antenna rules on the new wiring
set antenna_nets {}
foreach name $changed {
  if {[check_antennas -net $name]} {
    lappend antenna_nets $name
  }
}
if {[llength $antenna_nets]} {
  error "antenna violations on [llength $antenna_nets] changed nets: [lrange $antenna_nets 0 9]"
}

write_def $routed_def
