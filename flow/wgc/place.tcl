# Taps, scan insertion and global placement of the wgc block

source [file join [file dirname [info script]] setup.tcl]
bar_late_thresholds
stage_load pdn
set block [ord::get_db_block]

# Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# Spare cell islands
# Fixed before placement, so that the design is placed around them. NAND and NOR gates
# and their AOI and OAI kin rest with their series stack off (inputs low under an NMOS
# stack, high under a PMOS stack), which leaks least. The flops are on the clock tree,
# so that a change can use one without a new clock branch.
set spare_mix {
  SDFHx1_ASAP7_75t_R   2 low
  BUFx12f_ASAP7_75t_R  1 low
  XOR2x2_ASAP7_75t_R   1 low
  AOI21x1_ASAP7_75t_R  1 high
  OAI21x1_ASAP7_75t_R  1 low
  NAND2x1_ASAP7_75t_R  2 low
  NOR2x1_ASAP7_75t_R   2 high
  INVx2_ASAP7_75t_R    2 low
}
spare_islands $spare_mix TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R core_clk 25.0 25.0 2.0

# Scan flops
scan_swap scan_en
global_connect

# Station regions must still hold their registers after the swap
foreach group [$block getGroups] {
  if {[$group getRegion] eq "NULL"} continue
  set count [llength [$group getInsts]]
  puts "region [$group getName]: $count instances after the scan swap"
  if {!$count} {
    error "region [$group getName] holds no instance"
  }
}

# First placement
set density 0.60
global_placement -density $density -pad_left 1 -pad_right 1

# Station boxes
# The registers of each station that has no placement region are laid out evenly in its
# box, in the order that the first placement gave them, and held there while the rest
# of the design is placed around them. A region would keep every other cell out of its
# box, which doubled the wire length when each station had one. Boxes are in um from
# the core origin; a port or bank box holds the registers of its own instance.
proc station_box {name box patterns} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x0 [expr {[um [$core xMin]] + [lindex $box 0]}]
  set y0 [expr {[um [$core yMin]] + [lindex $box 1]}]
  set x1 [expr {[um [$core xMin]] + [lindex $box 2]}]
  set y1 [expr {[um [$core yMin]] + [lindex $box 3]}]
  set members {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        lappend members $inst
        break
      }
    }
  }
  if {![llength $members]} {
    error "station $name: no register matches $patterns"
  }

  # Rows of the box, one margin in from each side and clear of the macros and their
  # halos, filled at half density (up to four fifths in a small box) from the row nearest the band, in the order of the
  # registers' distance from the band and then of their x
  set margin 2.0
  set row_height 0.270
  set site 0.054
  set halo 2.0
  set core_x [um [$core xMin]]
  set core_y [um [$core yMin]]
  set blocked {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro [$inst getBBox]
    lappend blocked [list [expr {[um [$macro xMin]] - $halo}] [expr {[um [$macro yMin]] - $halo}] \
      [expr {[um [$macro xMax]] + $halo}] [expr {[um [$macro yMax]] + $halo}]]
  }
  # spare islands, each as one box
  set islands [dict create]
  foreach inst [spare_instances] {
    regexp {^spare_[0-9]+} [$inst getName] island
    set cell [$inst getBBox]
    set corners [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
    if {[dict exists $islands $island]} {
      lassign [dict get $islands $island] ix0 iy0 ix1 iy1
      set corners [list [expr {min($ix0, [$cell xMin])}] [expr {min($iy0, [$cell yMin])}] \
        [expr {max($ix1, [$cell xMax])}] [expr {max($iy1, [$cell yMax])}]]
    }
    dict set islands $island $corners
  }
  dict for {island corners} $islands {
    lappend blocked [lmap value $corners {um $value}]
  }
  set from_top [expr {$y1 - $core_y > 100.0}]
  set order [lsort -real -index 1 [lmap inst $members {
    lassign [$inst getLocation] x y
    list $inst [expr {$from_top ? [um $y] : -[um $y]}] [um $x]
  }]]
  set rows [expr {int(($y1 - $y0 - 2 * $margin) / $row_height)}]
  foreach step {2.0 1.5 1.25} {
    set rows_used {}
    set placed 0
    for {set row 0} {$row < $rows && $placed < [llength $order]} {incr row} {
      set y [expr {$from_top ? $y0 + $margin + $row * $row_height : $y1 - $margin - ($row + 1) * $row_height}]
      set y [expr {$core_y + round(($y - $core_y) / $row_height) * $row_height}]
      set x [expr {$x0 + $margin}]
      set chunk {}
      while {$placed + [llength $chunk] < [llength $order]} {
        set inst [lindex $order [expr {$placed + [llength $chunk]}] 0]
        set width [um [[$inst getMaster] getWidth]]
        foreach keepout $blocked {
          lassign $keepout bx0 by0 bx1 by1
          if {$y + $row_height > $by0 && $y < $by1 && $x + $width > $bx0 && $x < $bx1} {
            set x $bx1
          }
        }
        if {$x + $width > $x1 - $margin} break
        lappend chunk $x
        set x [expr {$x + $step * $width}]
      }
      if {![llength $chunk]} continue
      lappend rows_used [list $y $placed $chunk]
      incr placed [llength $chunk]
    }
    if {$placed == [llength $order]} break
  }
  set used_rows [llength $rows_used]
  foreach entry $rows_used {
    lassign $entry y first chunk
    set row_order [lsort -real -index 2 [lrange $order $first [expr {$first + [llength $chunk] - 1}]]]
    foreach member $row_order x $chunk {
      set inst [lindex $member 0]
      set snapped [expr {$core_x + round(($x - $core_x) / $site) * $site}]
      $inst setLocation [dbu $snapped] [dbu $y]
      $inst setPlacementStatus LOCKED
      odb::dbStringProperty_create $inst station_box [list [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
    }
  }
  if {$placed < [llength $order]} {
    error "station $name: [expr {[llength $order] - $placed}] of [llength $order] registers do not fit its box"
  }
  puts [format "station %s: %d registers in (%.2f %.2f) to (%.2f %.2f), %d of %d rows" \
    $name [llength $members] {*}$box $used_rows $rows]
  return $members
}

proc instance_patterns {instance number patterns} {
  set prefix [string map [list % $number] $::env($instance)]
  lmap pattern $::env($patterns) {string cat $prefix . $pattern}
}

set stations {}
foreach {port span} {0 {82.7 94.7} 1 {70.7 82.7} 2 {55.0 67.0} 3 {43.0 55.0}} {
  lappend stations port_$port [list 0.0 [lindex $span 0] 15.0 [lindex $span 1]] \
    [instance_patterns PORT_INSTANCE $port PORT_REGISTER_PATTERNS]
}
lappend stations west_arrival {17.0 48.6 48.0 89.1} $::env(WEST_ARRIVAL_PATTERNS)
set bank_half 27.305
for {set bank 0} {$bank < 16} {incr bank} {
  set x [expr {29.96 + 56.77 * (($bank % 8) / 2) + $bank_half * ($bank % 2)}]
  set rows [expr {$bank < 8 ? {89.1 137.7} : {0.0 48.6}}]
  lappend stations bank_$bank [list $x [lindex $rows 0] [expr {$x + $bank_half}] [lindex $rows 1]] \
    [instance_patterns BANK_INSTANCE $bank BANK_REGISTER_PATTERNS]
}
lappend stations \
  lane_grant {119.7 48.6 155.7 59.85} $::env(LANE_GRANT_PATTERNS) \
  shared_input {220.0 48.6 266.4 89.1} $::env(SHARED_INPUT_PATTERNS) \
  ahb_slave {11.44 107.7 17.44 137.7} $::env(AHB_SLAVE_PATTERNS)
set station_members {}
foreach {name box patterns} $stations {
  lappend station_members {*}[station_box $name $box $patterns]
}

# Scan chains
# 31 chains on the core clock and one on the fabric clock, each ending on the east edge.
set core_chains {}
for {set chain 0} {$chain < 31} {incr chain} {
  lappend core_chains [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
scan_stitch [dict create core_clk $core_chains fabric_clk {{scan_in[31] scan_out[31]}}] *stage1* stage1 stage2
scan_enable_tree scan_en BUFx4_ASAP7_75t_R 14 16
global_connect

# Pins again, now that the chains end where their last flops stand
source $::build/pin_sides.tcl
place_block_pins

# Timing-driven placement, around the station registers
global_placement -timing_driven -density $density -pad_left 1 -pad_right 1
foreach inst $station_members {
  $inst setPlacementStatus PLACED
}

# The channel density limits have served global placement; the legalizer treats cells
# under a partial blockage as misplaced, so they go before it.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# Port buffers
# Every port that switches gets a buffer of its own between the pin and the logic.
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_electrical
detailed_placement
check_placement

report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_design_area

stage_check
stage_save place

# Netlist for the equivalence check, without the scan outputs
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::build/place_noscan.v
