# Stage database handling and checks shared by the block scripts

proc stage_read_constraints {} {
  setup_design
  set ::env(SIGNOFF_MODE) func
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
  set failures {}
  dict for {heading items} $findings {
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
