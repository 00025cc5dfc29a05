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
# A mask plan can narrow the range to M2 to M4 (ECO_ROUTE_LAYERS).
set route_layers M2-M5
if {[info exists ::env(ECO_ROUTE_LAYERS)]} {
  set route_layers $::env(ECO_ROUTE_LAYERS)
}
if {$route_layers eq "M2-M4"} {
  set_routing_layers -signal M2-M4 -clock M2-M4
  set top_layer M4
} elseif {$route_layers eq "M2-M5"} {
  set_routing_layers -signal M2-M5 -clock M2-M5
  set top_layer M5
} else {
  error "ECO_ROUTE_LAYERS is M2-M4 or M2-M5, not $route_layers"
}

global_route -verbose

file delete -force $drc_report
detailed_route -output_drc $drc_report -top_routing_layer $top_layer -verbose 1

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
# A branch ends on a kept wire of its own net, which the scratch layout shows as the
# branch's pin beside the net's held shapes. Violations at that pin, within 0.1 um, are the
# base layout's own clean geometry seen in two parts.
set anchors [dict create]
foreach bterm [$block getBTerms] {
  if {[string match "*__anchor" [$bterm getName]]} {
    dict set anchors [[$bterm getNet] getName] [$bterm getBBox]
  }
}
set violations 0
set held_only 0
set at_anchors 0
set involved 0
set branches {}
set report [open $drc_report]
while {[gets $report line] >= 0} {
  if {[string match "*srcs:*" $line]} {
    set involved 0
    set owners {}
    set branches {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set name [string map {\\ ""} $name]
      if {[dict exists $changed_set $name]} {
        set involved 1
      }
      if {[dict exists $anchors $name]} {
        lappend branches $name
      }
      lappend owners [regsub {__branch$} $name ""]
    }
    # A branch meets its own net's kept wiring where it ends on it.
    if {$involved && [llength [lsort -unique $owners]] == 1 && [llength $owners] > 1} {
      set involved 0
    }
    if {!$involved} {
      incr held_only
    }
  } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line match x0 y0 x1 y1] && $involved} {
    set artefact 0
    foreach name $branches {
      set box [dict get $anchors $name]
      set margin [ord::microns_to_dbu 0.1]
      if {[ord::microns_to_dbu $x0] >= [$box xMin] - $margin && [ord::microns_to_dbu $x1] <= [$box xMax] + $margin &&
          [ord::microns_to_dbu $y0] >= [$box yMin] - $margin && [ord::microns_to_dbu $y1] <= [$box yMax] + $margin} {
        set artefact 1
      }
    }
    if {$artefact} {
      incr at_anchors
    } else {
      incr violations
    }
    set involved 0
  }
}
close $report
if {$at_anchors} {
  puts "eco_route: $at_anchors violations at branch ends on kept wires, left to sign-off's DRC"
}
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
