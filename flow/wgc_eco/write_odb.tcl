# Final database of a metal-only ECO: the base database with the changed nets of the
# spliced DEF, so that what only the database holds (net layer ranges, station boxes,
# dont_touch) carries over.

set base_odb $::env(ECO_BASE_ODB)
set eco_def $::env(ECO_DEF)
set nets_file $::env(ECO_NETS)
set eco_odb $::env(ECO_ODB)

read_db $base_odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set changed {}
set handle [open $nets_file]
foreach line [split [read $handle] \n] {
  if {[string trim $line] ne "" && ![string match "#*" $line]} {
    lappend changed [lindex $line 0]
  }
}
close $handle

# NETS entries of the changed nets in the spliced DEF
# Escaped names keep their backslashes in the DEF and lose them in the database.
proc def_name {text} {
  string map {\\ ""} $text
}

set wanted [dict create]
foreach name $changed {
  dict set wanted $name 1
}
set entries [dict create]
set handle [open $eco_def]
set in_nets 0
set entry ""
while {[gets $handle line] >= 0} {
  if {!$in_nets} {
    if {[string match "NETS *" $line]} {
      set in_nets 1
    }
    continue
  }
  if {[string match "END NETS*" $line]} break
  if {$entry eq "" && ![string match "*- *" $line]} continue
  append entry " " $line
  if {[string index [string trimright $line] end] eq ";"} {
    set tokens [regexp -all -inline {\S+} $entry]
    set name [lindex $tokens 1]
    if {[dict exists $wanted $name]} {
      dict set entries $name $tokens
    }
    set entry ""
  }
}
close $handle
foreach name $changed {
  if {![dict exists $entries $name]} {
    error "net $name is not in $eco_def"
  }
}

# Connections
# dont_touch instances and nets refuse new connections, so it is lifted around them.
proc with_touch {objects body} {
  set held {}
  foreach object $objects {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  uplevel 1 $body
  foreach object $held {
    $object setDoNotTouch 1
  }
}

set created 0
set moved 0
dict for {name tokens} $entries {
  set net [$block findNet [def_name $name]]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [def_name $name]]
    incr created
  }
  set listed [dict create]
  set index 2
  while {[lindex $tokens $index] eq "("} {
    set owner [lindex $tokens [expr {$index + 1}]]
    set pin [lindex $tokens [expr {$index + 2}]]
    if {[lindex $tokens [expr {$index + 3}]] ne ")"} {
      error "net $name: unsupported connection [lrange $tokens $index [expr {$index + 4}]]"
    }
    if {$owner eq "PIN"} {
      set bterm [$block findBTerm [def_name $pin]]
      if {$bterm eq "NULL"} { error "net $name: no pin $pin" }
      dict set listed $bterm 1
      if {[$bterm getNet] ne $net} {
        $bterm connect $net
        incr moved
      }
    } else {
      set inst [$block findInst [def_name $owner]]
      if {$inst eq "NULL"} { error "net $name: no instance $owner" }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} { error "net $name: no pin $owner/$pin" }
      dict set listed $iterm 1
      set old [$iterm getNet]
      if {$old ne $net} {
        set objects [list $inst $net]
        if {$old ne "NULL"} { lappend objects $old }
        with_touch $objects {
          $iterm connect $net
        }
        incr moved
      }
    }
    incr index 4
  }
  foreach iterm [$net getITerms] {
    if {![dict exists $listed $iterm]} {
      with_touch [list [$iterm getInst] $net] {
        $iterm disconnect
      }
      incr moved
    }
  }
  dict set entries $name [lrange $tokens $index end]
}
puts "eco_odb: [dict size $entries] nets, $created created, $moved pins reconnected"

# Wiring
# Each NEW path of the DEF becomes one path of the encoder, as read_def builds it.
set encoder [odb::new_dbWireEncoder]
dict for {name tokens} $entries {
  set net [$block findNet [def_name $name]]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set start [lsearch -exact $tokens ROUTED]
  if {$start < 0} {
    puts "eco_odb: no wiring on $name"
    continue
  }
  set rule [$net getNonDefaultRule]
  set wire [odb::dbWire_create $net]
  odb::dbWireEncoder_begin $encoder $wire
  set index [expr {$start + 1}]
  set last_x ""
  set last_y ""
  while {$index < [llength $tokens]} {
    set token [lindex $tokens $index]
    if {$token eq ";" || $token eq "+"} break
    if {$token eq "NEW" || $index == $start + 1} {
      if {$token eq "NEW"} { incr index }
      set layer [$tech findLayer [lindex $tokens $index]]
      if {$layer eq "NULL"} { error "net $name: no layer [lindex $tokens $index]" }
      incr index
      if {[lindex $tokens $index] eq "TAPER"} {
        odb::dbWireEncoder_newPath $encoder $layer ROUTED
        incr index
      } elseif {$rule ne "NULL"} {
        odb::dbWireEncoder_newPath $encoder $layer ROUTED [$rule getLayerRule $layer]
      } else {
        odb::dbWireEncoder_newPath $encoder $layer ROUTED
      }
      continue
    }
    if {$token eq "("} {
      set end [lsearch -start $index -exact $tokens ")"]
      set values [lrange $tokens [expr {$index + 1}] [expr {$end - 1}]]
      set x [expr {[lindex $values 0] eq "*" ? $last_x : [lindex $values 0]}]
      set y [expr {[lindex $values 1] eq "*" ? $last_y : [lindex $values 1]}]
      if {[llength $values] == 3} {
        odb::dbWireEncoder_addPoint $encoder $x $y [lindex $values 2]
      } else {
        odb::dbWireEncoder_addPoint $encoder $x $y
      }
      set last_x $x
      set last_y $y
      set index [expr {$end + 1}]
    } elseif {$token eq "RECT"} {
      lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] dx1 dy1 dx2 dy2
      odb::dbWireEncoder_addRect $encoder $dx1 $dy1 $dx2 $dy2
      incr index 7
    } else {
      set via [$tech findVia $token]
      if {$via ne "NULL"} {
        odb::dbWireEncoder_addTechVia $encoder $via
      } else {
        set via [$block findVia $token]
        if {$via eq "NULL"} { error "net $name: no via $token" }
        odb::dbWireEncoder_addVia $encoder $via
      }
      incr index
    }
  }
  odb::dbWireEncoder_end $encoder
}

write_db $eco_odb
if {[info exists ::env(ECO_CHECK_DEF)]} {
  write_def $::env(ECO_CHECK_DEF)
}
