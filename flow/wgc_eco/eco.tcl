# Metal-only change on the routed database of release 1.2
# The edit list connects spare cells to the design's nets and moves the loads of a few
# nets onto the spare gates' outputs. No cell is added, removed, moved or resized, so the
# base layers stay as they are; the changed nets are routed by the next step.

source [file join [file dirname [info script]] .. wgc setup.tcl]

read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set changed [dict create]

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  $net setDoNotTouch 0
  dict set ::changed $name 1
  return $net
}

# Reconnect one pin; a spare's input leaves its tie net, which is then routed again.
proc eco_connect {inst_name pin net_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin on $inst_name"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set ::changed [$old getName] 1
    $iterm disconnect
  }
  $iterm connect [eco_net $net_name]
}

# Every load of a net moves to a new net, which a spare gate drives.
proc eco_move_loads {old_name new_name} {
  set old [$::block findNet $old_name]
  if {$old eq "NULL"} {
    error "eco: no net $old_name"
  }
  set new [eco_net $new_name]
  dict set ::changed $old_name 1
  set moved 0
  foreach iterm [$old getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $new
      incr moved
    }
  }
  if {!$moved} {
    error "eco: net $old_name has no load to move"
  }
}

source $::env(ECO_EDITS)

# Changed nets, for the route of the next step
set handle [open $::env(ECO_NETS) w]
foreach name [lsort [dict keys $changed]] {
  puts $handle $name
}
close $handle
puts "eco: [dict size $changed] changed nets"

write_def $::env(ECO_PATCHED_DEF)
