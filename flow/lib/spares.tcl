# Spare cell islands for metal-only changes

# Islands start on a square grid over the core and each goes to the nearest spot of the
# standard-cell rows that holds its cells, clear of the station regions, the macro halos
# and every cell already placed. Islands are then added at the row point farthest from
# any, until none is farther than the reach. The cells of an island are fixed, their
# inputs tied inside the island, and the flops clocked from the clock port.
#
# mix: master, copies and tie level (high or low) of each spare kind, in the order in which
# they are laid out. Every instance and tie net is named spare_ISLAND_..., so that a later
# change can find them by name.
proc spare_islands {mix tie_high tie_low clock_port pitch reach halo} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Island footprint: rows of about equal width, widest cells first
  set cells {}
  foreach {master_name copies tie} $mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    for {set copy 0} {$copy < $copies} {incr copy} {
      lappend cells [list $master $tie $copy]
    }
  }
  foreach master_name [list $tie_high $tie_low] tie {high low} {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    lappend cells [list $master tie_$tie 0]
  }
  set island_rows 3
  set total 0
  foreach cell $cells {
    incr total [[lindex $cell 0] getWidth]
  }
  set order [lsort -integer -decreasing -index 1 [lmap cell $cells {list $cell [[lindex $cell 0] getWidth]}]]
  set row_height [[lindex $cells 0 0] getHeight]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  for {set width [expr {($total / $island_rows / $site + 1) * $site}]} {1} {incr width $site} {
    set layout [lrepeat $island_rows {}]
    set filled [lrepeat $island_rows 0]
    set fits 1
    foreach entry $order {
      lassign $entry cell cell_width
      set row [lsearch -exact [lmap used $filled {expr {$used + $cell_width <= $width}}] 1]
      if {$row < 0} {
        set fits 0
        break
      }
      lset layout $row [concat [lindex $layout $row] [list $cell]]
      lset filled $row [expr {[lindex $filled $row] + $cell_width}]
    }
    if {$fits} break
  }
  set height [expr {$island_rows * $row_height}]

  # Free spans of each row height: rows less station regions, macro halos and placed cells
  set keepouts {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set halo_dbu [dbu $halo]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lappend keepouts [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
        [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
    } else {
      lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set spans [dict create]
  set orients [dict create]
  set grid_x ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    dict set orients [$box yMin] [$row getOrient]
    if {$grid_x eq "" || [$box xMin] < $grid_x} {
      set grid_x [$box xMin]
    }
  }
  set free [dict create]
  dict for {y row_spans} $spans {
    dict set free $y [spare_cut [lsort -integer -index 0 $row_spans] $keepouts $y [expr {$y + $row_height}]]
  }
  set row_ys [lsort -integer [dict keys $free]]

  # Row points, every 1 um along each row of every fourth row height, for the reach
  set points {}
  set step [dbu 1.0]
  for {set index 0} {$index < [llength $row_ys]} {incr index 4} {
    set y [lindex $row_ys $index]
    foreach span [dict get $spans $y] {
      lassign $span x0 x1
      for {set x $x0} {$x < $x1} {incr x $step} {
        lappend points [list $x [expr {$y + $row_height / 2}]]
      }
      lappend points [list $x1 [expr {$y + $row_height / 2}]]
    }
  }

  # Grid islands, then the farthest row point until every point is within the reach
  set core [$block getCoreArea]
  set pitch_dbu [dbu $pitch]
  set islands {}
  for {set y [expr {[$core yMin] + $pitch_dbu / 2}]} {$y < [$core yMax]} {incr y $pitch_dbu} {
    for {set x [expr {[$core xMin] + $pitch_dbu / 2}]} {$x < [$core xMax]} {incr x $pitch_dbu} {
      set spot [spare_spot $free $row_ys $row_height $island_rows $width $grid_x $site $x $y $pitch_dbu]
      if {$spot eq ""} continue
      lassign $spot spot_x spot_y
      set centre [list [expr {$spot_x + $width / 2}] [expr {$spot_y + $height / 2}]]
      if {[spare_nearest $islands $centre] < $pitch_dbu / 2} continue
      lappend islands $centre
      set free [spare_take $free $spot_x $spot_y $width $island_rows $row_height]
    }
  }
  set distances [lmap point $points {spare_nearest $islands $point}]
  set reach_dbu [dbu $reach]
  while {1} {
    set worst 0
    set worst_index 0
    foreach distance $distances index [lsearch -all $distances *] {
      if {$distance > $worst} {
        set worst $distance
        set worst_index $index
      }
    }
    if {$worst <= $reach_dbu} break
    lassign [lindex $points $worst_index] x y
    set spot [spare_spot $free $row_ys $row_height $island_rows $width $grid_x $site $x $y $reach_dbu]
    if {$spot eq ""} {
      error "spares: no room for an island within $reach um of ([um $x], [um $y])"
    }
    lassign $spot spot_x spot_y
    set centre [list [expr {$spot_x + $width / 2}] [expr {$spot_y + $height / 2}]]
    lappend islands $centre
    set free [spare_take $free $spot_x $spot_y $width $island_rows $row_height]
    set distances [lmap point $points distance $distances {
      expr {min($distance, [spare_nearest [list $centre] $point])}
    }]
  }

  # Cells, ties and clocks, islands numbered from west to east
  set clock_net [[$block findBTerm $clock_port] getNet]
  set islands [lsort -integer -index 0 [lsort -integer -index 1 $islands]]
  set number 0
  set created 0
  foreach centre $islands {
    lassign $centre centre_x centre_y
    set x0 [expr {$centre_x - $width / 2}]
    set y0 [expr {$centre_y - $height / 2}]
    set prefix [format spare_%02d $number]
    set tie_nets [dict create]
    foreach tie {high low} {
      dict set tie_nets $tie [odb::dbNet_create $block ${prefix}_$tie]
    }
    for {set row 0} {$row < $island_rows} {incr row} {
      set y [expr {$y0 + $row * $row_height}]
      set x $x0
      foreach cell [lindex $layout $row] {
        lassign $cell master tie copy
        regexp {^([A-Z]+[0-9]*)} [$master getName] -> kind
        set name [string tolower ${prefix}_$kind]
        if {![string match tie_* $tie]} {
          append name _$copy
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient [dict get $orients $y]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] in {POWER GROUND}} continue
          if {[string match tie_* $tie]} {
            $iterm connect [dict get $tie_nets [string range $tie 4 end]]
          } elseif {[$mterm getSigType] eq "CLOCK"} {
            $iterm connect $clock_net
          } elseif {[$iterm isInputSignal]} {
            $iterm connect [dict get $tie_nets $tie]
          }
        }
        incr x [$master getWidth]
        incr created
      }
    }
    incr number
  }

  # Repair and resizing leave them alone; the tie nets can't be connected once this is set.
  foreach inst [spare_instances] {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [string match spare_* [$net getName]]} {
        $net setDoNotTouch 1
      }
    }
  }

  set worst_um [expr {[um [tcl::mathfunc::max {*}$distances]]}]
  puts [format "spares: %d islands of %d cells (%.2f x %.2f um), %d cells; farthest row point %.1f um from an island (reach %.1f um)" \
    $number [llength $cells] [um $width] [um $height] $created $worst_um $reach]
  return $number
}

# Free spans of a row after the keepouts that cross its height
proc spare_cut {spans keepouts y0 y1} {
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$ky1 <= $y0 || $ky0 >= $y1} continue
    set cut {}
    foreach span $spans {
      lassign $span x0 x1
      if {$kx1 <= $x0 || $kx0 >= $x1} {
        lappend cut $span
        continue
      }
      if {$kx0 > $x0} {
        lappend cut [list $x0 $kx0]
      }
      if {$kx1 < $x1} {
        lappend cut [list $kx1 $x1]
      }
    }
    set spans $cut
  }
  return $spans
}

# Lower-left corner of the free island spot nearest to (x, y), within a distance, or ""
proc spare_spot {free row_ys row_height island_rows width grid_x site x y within} {
  set best ""
  set best_distance $within
  foreach base $row_ys {
    if {abs($base - $y) > $within} continue
    set common {}
    set complete 1
    for {set row 0} {$row < $island_rows} {incr row} {
      set row_y [expr {$base + $row * $row_height}]
      if {![dict exists $free $row_y]} {
        set complete 0
        break
      }
      set spans [dict get $free $row_y]
      set common [expr {$row == 0 ? $spans : [spare_intersect $common $spans]}]
    }
    if {!$complete} continue
    set centre_y [expr {$base + $island_rows * $row_height / 2}]
    foreach span $common {
      lassign $span x0 x1
      # one site of clearance on each side
      set low [expr {$x0 + $site}]
      set high [expr {$x1 - $site - $width}]
      if {$high < $low} continue
      set want [expr {min(max($x - $width / 2, $low), $high)}]
      set want [expr {$grid_x + (($want - $grid_x) / $site) * $site}]
      if {$want < $low} {
        incr want $site
      }
      if {$want > $high} continue
      set distance [expr {hypot($want + $width / 2 - $x, $centre_y - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $want $base]
      }
    }
  }
  return $best
}

proc spare_intersect {first second} {
  set common {}
  foreach a $first {
    foreach b $second {
      set x0 [expr {max([lindex $a 0], [lindex $b 0])}]
      set x1 [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$x1 > $x0} {
        lappend common [list $x0 $x1]
      }
    }
  }
  return $common
}

# Free spans with an island taken out
proc spare_take {free x y width island_rows row_height} {
  set keepout [list [list $x $y [expr {$x + $width}] [expr {$y + $island_rows * $row_height}]]]
  for {set row 0} {$row < $island_rows} {incr row} {
    set row_y [expr {$y + $row * $row_height}]
    dict set free $row_y [spare_cut [dict get $free $row_y] $keepout $row_y [expr {$row_y + $row_height}]]
  }
  return $free
}

proc spare_nearest {centres point} {
  lassign $point x y
  set nearest 1e12
  foreach centre $centres {
    set nearest [expr {min($nearest, hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y))}]
  }
  return $nearest
}

# Spare cells, by their name prefix
proc spare_instances {{sequential_only 0}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    if {$sequential_only && ![[$inst getMaster] isSequential]} continue
    lappend found $inst
  }
  return $found
}
