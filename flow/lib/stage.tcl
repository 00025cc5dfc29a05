# Stage database handling and checks shared by the block scripts

proc stage_read_constraints {} {
  setup_design
  set ::env(SIGNOFF_MODE) func
  # Extra hold asked of every data input, in ps (constraints, section Port hold margin)
  set ::env(FLOW_PORT_HOLD_MARGIN) 5
  read_sdc $::sdc_file
}

proc stage_load {stage} {
  read_db $::build/$stage.odb
  setup_layers
  stage_read_constraints
}

proc stage_save {stage} {
  write_db $::build/$stage.odb
  write_def $::build/$stage.def
  write_verilog $::build/$stage.v
}

# Instances of a master, in natural order of their names
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# Slew, load and wire length repair, with the scan enable free
# The functional mode holds scan_en constant, so the timer gives its tree no edges and
# repair merged its leaves unseen, up to 51 scan enable pins behind an INVx2 with a 476 ps
# edge at SS in sign-off (run 030). The enable's case is lifted while this repair runs.
proc repair_electrical {} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 15 -cap_margin 10 -max_wire_length 60
  set_case_analysis 0 [get_ports scan_en]
}

# Station registers back in their boxes
# Repair moves cells along late paths and off sagging rails, and took bank registers up to
# 13 um out of their boxes (run 031). Each register that the placement stage laid out in a
# box carries that box, and one found outside goes back to the nearest point 2 um inside it
# before the legalizer runs.
proc stations_home {} {
  set margin [dbu 2.0]
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set property [odb::dbStringProperty_find $inst station_box]
    if {$property eq "NULL"} continue
    lassign [$property getValue] x0 y0 x1 y1
    set box [$inst getBBox]
    if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} continue
    set x [expr {min(max([$box xMin], $x0 + $margin), $x1 - $margin - [$box getDX])}]
    set y [expr {min(max([$box yMin], $y0 + $margin), $y1 - $margin - [$box getDY])}]
    $inst setLocation $x $y
    incr moved
  }
  puts "stations: $moved registers moved back into their boxes"
  return $moved
}

proc snap {value grid} {
  expr {round(floor($value / $grid + 1e-6)) * $grid}
}

# Instances whose name matches a glob, failing on none
proc instances_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "no instance matches $pattern"
  }
  return $found
}

proc um {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {um} {
  expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Checks that end a stage
# Unconstrained endpoints, macros off the core or overlapping, and unconnected supplies.
proc stage_check {{checks {timing macros supply}}} {
  set failures {}
  if {"timing" in $checks} {
    lappend failures {*}[check_timing_setup]
  }
  if {"macros" in $checks} {
    lappend failures {*}[check_macros]
  }
  if {"supply" in $checks} {
    lappend failures {*}[check_supplies]
  }
  foreach line $failures {
    puts "CHECK FAIL $line"
  }
  if {[llength $failures]} {
    error "[llength $failures] stage checks failed"
  }
  puts "CHECK PASS $checks"
}

proc check_timing_setup {} {
  with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks
  }
  # STA-1122 tells of a fast-corner arc that the kit's slow library lacks, not of the design.
  set findings [dict create]
  set heading ""
  foreach line [split $text \n] {
    set item [string trim $line]
    if {$item eq "" || [string match {*STA-1122*} $item]} continue
    if {![string match "  *" $line]} {
      set heading $item
      dict set findings $heading {}
    } else {
      dict lappend findings $heading $item
    }
  }
  # An input that drives nothing (unused AHB control bits) is listed as an unconstrained
  # end point once its delay has a reference pin; it ends no path, so it is left out.
  set failures {}
  dict for {heading items} $findings {
    if {[string match *unconstrained* $heading]} {
      set items [lmap item $items {
        set bterm [[ord::get_db_block] findBTerm $item]
        expr {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && ![llength [[$bterm getNet] getITerms]] ? [continue] : $item}
      }]
      if {![llength $items]} continue
    }
    lappend failures "timing: $heading [lrange $items 0 9]"
  }
  return $failures
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set failures {}
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro: [$inst getName] is not placed inside the core"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend failures "macro: [$inst getName] overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  return $failures
}

proc check_supplies {} {
  set failures {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      lappend failures "supply: $net grid: $message"
    }
  }
  return $failures
}

# Registers on port paths against the mean clock arrival of their clock, at each corner
# Port budgets count from that mean, so a port register far from it spends budget.
# Ports under case analysis and the clocks are left out.
proc report_port_skew {clock window} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {scan_en scan_mode}} {
      lappend inputs $port
    }
  }
  # OpenSTA names the walks all_fanout and all_fanin, and some of its derivatives
  # get_fanout and get_fanin.
  set fanout [expr {[llength [info commands all_fanout]] ? "all_fanout" : "get_fanout"}]
  set fanin [expr {[llength [info commands all_fanin]] ? "all_fanin" : "get_fanin"}]
  set port_registers [dict create]
  foreach pin [$fanout -from $inputs -endpoints_only -flat] {
    dict set port_registers [get_full_name [get_property $pin instance]] 1
  }
  foreach pin [$fanin -to [all_outputs] -startpoints_only -flat] {
    if {![get_property $pin is_port]} {
      dict set port_registers [get_full_name [get_property $pin instance]] 1
    }
  }
  set failed 0
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    set total 0.0
    dict for {pin latency} $pins {
      set total [expr {$total + $latency}]
    }
    set mean [expr {$total / [dict size $pins]}]
    set worst 0.0
    set worst_name ""
    set count 0
    dict for {pin latency} $pins {
      set name [get_full_name [get_property $pin instance]]
      if {![dict exists $port_registers $name]} continue
      incr count
      if {abs($latency - $mean) > $worst} {
        set worst [expr {abs($latency - $mean)}]
        set worst_name $name
      }
    }
    puts [format "clock: %s at %s: mean %.1f ps over %d registers, %d port registers up to %.1f ps off (%s), window %.1f ps" \
      $clock $corner $mean [dict size $pins] $count $worst $worst_name $window]
    if {$worst > $window} {
      set failed 1
    }
  }
  return $failed
}
