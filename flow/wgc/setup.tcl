# Libraries, layers and parasitics of the wgc block

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)

source [file join [file dirname [info script]] .. lib stage.tcl]
source [file join [file dirname [info script]] .. lib scan.tcl]
source [file join [file dirname [info script]] .. lib spares.tcl]

# Layout views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(FLOW_VT_TAGS) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACRO_NAMES) {
  read_lef $platform/lef/$macro.lef
}

# Corners
# The slow corner times setup and the fast one hold; the macros have a typical view
# only and stand in both.
define_corners slow fast
foreach corner {slow fast} libs [list $::env(SLOW_LIBS) $::env(FAST_LIBS)] {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
  foreach macro $::env(MACRO_NAMES) {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

# Cells left to synthesis or to the scan swap
set_dont_use $::env(FLOW_DONT_USE)

# Thresholds kept for the clock tree's timing repair and later, where a speed grade names them
proc bar_late_thresholds {} {
  if {[info exists ::env(FLOW_LATE_VT)]} {
    foreach vt $::env(FLOW_LATE_VT) {
      set_dont_use *_ASAP7_75t_$vt
    }
  }
}

# Timing repair
# Where a speed grade keeps thresholds for the late stages, setup is repaired with them
# and hold without them, so that hold buffers stay in the slower thresholds.
# A step named by the caller runs between the two.
proc repair_setup_and_hold {setup_margin hold_margin {between {}}} {
  if {$between eq "" && (![info exists ::env(FLOW_LATE_VT)] || $::env(FLOW_LATE_VT) eq "")} {
    repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
    return
  }
  repair_timing -setup -setup_margin $setup_margin
  if {$between ne ""} {
    $between
  }
  bar_late_thresholds
  repair_timing -hold -hold_margin $hold_margin
  if {[info exists ::env(FLOW_LATE_VT)]} {
    foreach vt $::env(FLOW_LATE_VT) {
      unset_dont_use *_ASAP7_75t_$vt
    }
  }
}

# Signal pins
# A drop-in layout of the block (FLOW_PIN_LEF) puts every signal pin on the layer and
# rectangle that the block's committed LEF gives it, in place of the pin placer.
proc place_block_pins {} {
  if {![info exists ::env(FLOW_PIN_LEF)] || $::env(FLOW_PIN_LEF) eq ""} {
    place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 0.096
    return
  }
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set lef [open $::env(FLOW_PIN_LEF)]
  set pin ""
  set placed 0
  foreach line [split [read $lef] \n] {
    if {[regexp {^  PIN (\S+)$} $line -> name]} {
      set pin $name
      set layer ""
    } elseif {$pin ne "" && [regexp {LAYER (\S+) ;} $line -> name]} {
      set layer $name
    } elseif {$pin ne "" && $layer ne "" && [regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
      set bterm [$block findBTerm $pin]
      if {$bterm ne "NULL" && [$bterm getSigType] eq "SIGNAL"} {
        foreach bpin [$bterm getBPins] {
          odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        set units [$block getDbUnitsPerMicron]
        odb::dbBox_create $bpin [$tech findLayer $layer] {*}[lmap value [list $x0 $y0 $x1 $y1] {
          expr {round($value * $units)}
        }]
        $bpin setPlacementStatus PLACED
        incr placed
      }
      set pin ""
    }
  }
  close $lef
  set signals [llength [lsearch -all -exact [lmap bterm [$block getBTerms] {$bterm getSigType}] SIGNAL]]
  if {$placed != $signals} {
    error "pins: $placed of $signals signal pins found in $::env(FLOW_PIN_LEF)"
  }
  puts "pins: $placed signal pins placed as in $::env(FLOW_PIN_LEF)"
}

# Parasitics and routing layers, once the design is loaded
# The kit's per-layer values, and M5 for clock wires, since the tree is routed there.
proc setup_design {} {
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Filler cells of every threshold in use, so that every row is filled beside cells of any
proc place_fillers {} {
  set fillers {}
  foreach vt {R L SL} {
    if {$vt in $::env(FLOW_VT_TAGS)} {
      lappend fillers DECAP*_ASAP7_75t_$vt FILLER*_ASAP7_75t_$vt
    }
  }
  filler_placement $fillers
  global_connect
}

# Signals stay on M7 and below; M8 and M9 carry power only.
proc setup_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}

set ::design_top $::env(DESIGN_TOP)
set ::sdc_file $::env(SDC_FILE)
