# Outline, macros, pins and station regions of the wgc block

source [file join [file dirname [info script]] setup.tcl]
bar_late_thresholds

read_verilog $::env(NETLIST)
link_design $::design_top
stage_read_constraints
set block [ord::get_db_block]

# Outline
# The outline was fixed at RTL freeze. It came from the frozen netlist: the core held
# its cells and the macros at 46% utilization, on a 2:1 rectangle with the long axis
# west to east. A later netlist (an ECO, a resynthesis) keeps it; the utilization that
# the netlist would give is only reported.
set die_width 279.72
set die_height 142.02
set core_width 275.40
set core_height 137.70
set margin 2.16
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set site_width 0.054
set row_height 0.270
if {abs($die_width - $core_width - 2 * $margin) > 1e-6 || abs($die_height - $core_height - 2 * $margin) > 1e-6} {
  error "the fixed core does not stand $margin um inside the fixed die"
}
puts [format "outline: fixed die %.2f x %.2f um, core %.2f x %.2f um; cells %.0f um2 and macros %.0f um2 fill %.1f%% of it" \
  $die_width $die_height $core_width $core_height $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
setup_layers

set core_left $margin
set core_right [expr {$margin + $core_width}]
set core_bottom $margin
set core_top [expr {$margin + $core_height}]

# Macros
# Node tables at the west ends (ports 0 and 1 north, 3 and 2 south) as a mirrored pair
# whose pins face a shared lookup channel; the port registers stand in the band between
# the rows, by the west pins. Banks in mirrored pairs along both edges, pin edges facing
# a channel that holds the two banks' logic. The shared store at the east end of the
# south row, pins facing east to the completion and lane registers. The data pins sit
# low on each macro's pin edge in R0, so the north row keeps R0 and MY and the south row
# takes MX and R180, which turns the data pins of every macro towards the band.
set edge_gap 1.08
set table_channel 10.0
set back_gap 2.16

set tables [instances_of fakeram7_256x32]
set banks [instances_of fakeregfile_128x64]
set shared [instances_of fakeregfile_64x64]
if {[llength $tables] != 4 || [llength $banks] != 16 || [llength $shared] != 1} {
  error "expected 4 node tables, 16 banks and 1 shared store, found [llength $tables], [llength $banks], [llength $shared]"
}
set table_width [um [[[lindex $tables 0] getMaster] getWidth]]
set table_height [um [[[lindex $tables 0] getMaster] getHeight]]
set bank_width [um [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [um [[[lindex $banks 0] getMaster] getHeight]]
set shared_width [um [[[lindex $shared 0] getMaster] getWidth]]
set shared_height [um [[[lindex $shared 0] getMaster] getHeight]]

# place_macro snaps to the track grid, which can push a macro past the core edge by a
# few nm: step it back inside.
proc put_macro {inst x y orientation} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  for {set step 0} {$step < 8} {incr step} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set box [$inst getBBox]
    if {[$box yMax] > [$core yMax]} {
      set y [expr {$y - 0.027}]
    } elseif {[$box yMin] < [$core yMin]} {
      set y [expr {$y + 0.027}]
    } elseif {[$box xMax] > [$core xMax]} {
      set x [expr {$x - 0.054}]
    } elseif {[$box xMin] < [$core xMin]} {
      set x [expr {$x + 0.054}]
    } else {
      return
    }
  }
  error "[$inst getName] does not fit inside the core at $x $y"
}

set table_x [list [snap [expr {$core_left + $edge_gap}] $site_width] \
  [snap [expr {$core_left + $edge_gap + $table_width + $table_channel}] $site_width]]
foreach index {0 1 3 2} side {0 1 0 1} {
  set x [lindex $table_x $side]
  if {$index < 2} {
    put_macro [lindex $tables $index] $x [expr {$core_top - $table_height}] [expr {$side == 0 ? "MY" : "R0"}]
  } else {
    put_macro [lindex $tables $index] $x $core_bottom [expr {$side == 0 ? "R180" : "MX"}]
  }
}

set shared_x [snap [expr {$core_right - $table_channel - $shared_width}] $site_width]
put_macro [lindex $shared 0] $shared_x $core_bottom R180

set pairs_left [expr {[lindex $table_x 1] + $table_width + $back_gap}]
set pairs_right [expr {$shared_x - $back_gap}]
set pair_pitch [expr {($pairs_right - $pairs_left + $back_gap) / 4.0}]
set bank_channel [expr {$pair_pitch - $back_gap - 2 * $bank_width}]
puts [format "macros: pair pitch %.2f um, bank channel %.2f um" $pair_pitch $bank_channel]
if {$bank_channel < 30.0} {
  error "bank channel of [format %.1f $bank_channel] um is too narrow for two banks' logic"
}
set bank_channels {}
foreach index [lsearch -all $banks *] {
  set row [expr {$index / 8}]
  set pair [expr {($index % 8) / 2}]
  set side [expr {$index % 2}]
  set pair_x [expr {$pairs_left + $pair * $pair_pitch}]
  if {$side == 0} {
    set x [snap $pair_x $site_width]
    set orientation [expr {$row == 0 ? "MY" : "R180"}]
  } else {
    set x [snap [expr {$pair_x + $bank_width + $bank_channel}] $site_width]
    set orientation [expr {$row == 0 ? "R0" : "MX"}]
  }
  set y [expr {$row == 0 ? $core_top - $bank_height : $core_bottom}]
  put_macro [lindex $banks $index] $x $y $orientation
  if {$side == 0} {
    lappend bank_channels [list [expr {$x + $bank_width}] $y [expr {$x + $bank_width + $bank_channel}] [expr {$y + $bank_height}]]
  }
}

# Pin edges on the M5 tracks
# Each macro's signal pins are M4 squares on one edge, 24 nm from the macro's own M4
# supply straps. Where the first M5 track beyond the pin edge fell badly, the router's
# way into the pins broke the spacing to those straps (1,700 markers on six banks, 220
# on two). Every macro is moved by a few nm so that this track lies 18 nm beyond a west
# pin edge or 28 nm beyond an east one, the places at which all banks routed clean.
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set m5_origin [lindex [$m5_grid getGridX] 0]
set m5_pitch [expr {[lindex [$m5_grid getGridX] 1] - $m5_origin}]
set west_track_gap [dbu 0.018]
set east_track_gap [dbu 0.028]
foreach inst [concat $tables $banks $shared] {
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$inst getOrient] in {R0 MX}} {
    set gap [expr {([$box xMin] - $m5_origin) % $m5_pitch}]
    set shift [expr {$west_track_gap - $gap}]
  } else {
    set gap [expr {($m5_origin - [$box xMax]) % $m5_pitch}]
    set shift [expr {$gap - $east_track_gap}]
  }
  if {$shift > $m5_pitch / 2} {
    set shift [expr {$shift - $m5_pitch}]
  } elseif {$shift < -$m5_pitch / 2} {
    set shift [expr {$shift + $m5_pitch}]
  }
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $shift}] $y
  $inst setPlacementStatus $status
}

# Halos
# Rows stop 2 um short of each macro, the plan's halo, so that its pins keep a clear
# access lane and the hold buffers on its inputs stand off its edge.
set halo 2.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# Channel density
# The bank channels hold two banks' logic each and stay at or under 65% density.
foreach channel $bank_channels {
  set blockage [odb::dbBlockage_create $block {*}[lmap value $channel {dbu $value}]]
  $blockage setMaxDensity 65
}

# Pins
set west_pins {in_valid* in_ready* in_node* in_record* scan_in* scan_en scan_mode}
set north_pins {ahb_* fabric_clk fabric_rst_n}
set south_pins {core_clk core_rst_n}

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if {![llength $names]} {
    error "no port matches $patterns"
  }
  return $names
}

set ahb_right [expr {$margin + $core_width / 3.0}]
set centre [expr {$die_width / 2.0}]
# The clock and reset enter in the bank channel nearest the centre, clear of the macros.
set clock_x $centre
set nearest 1e9
foreach channel $bank_channels {
  set middle [expr {([lindex $channel 0] + [lindex $channel 2]) / 2.0}]
  if {[lindex $channel 1] == $core_bottom && abs($middle - $centre) < $nearest} {
    set nearest [expr {abs($middle - $centre)}]
    set clock_x $middle
  }
}
# West pins face the band between the node tables, where the port registers stand. On
# the east edge the completions come in just above the shared store, the lanes along the
# band and the scan outputs beside the north row. The sides are kept in the build folder,
# since the scan pins are placed again after stitching.
set pin_sides [open $::build/pin_sides.tcl w]
# Each ingress port takes a span of its own, ports 0 and 1 above the scan pins and ports
# 2 and 3 below, so that its registers can stand in a box beside its pins.
set west_bottom [expr {$core_bottom + $table_height + 1}]
set west_top [expr {$core_top - $table_height - 1}]
set scan_span 3.7
set port_span [expr {($west_top - $west_bottom - $scan_span) / 4.0}]
foreach port {0 1 2 3} {
  set top [expr {$port < 2 ? $west_top - $port * $port_span : $west_bottom + (4 - $port) * $port_span}]
  set names [list "in_valid\[$port\]" "in_ready\[$port\]"]
  for {set bit [expr {8 * $port}]} {$bit < 8 * $port + 8} {incr bit} {
    lappend names "in_node\[$bit\]"
  }
  for {set bit [expr {64 * $port}]} {$bit < 64 * $port + 64} {incr bit} {
    lappend names "in_record\[$bit\]"
  }
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      error "port $port has no pin $name"
    }
  }
  puts $pin_sides "set_io_pin_constraint -pin_names {$names} -region left:[expr {$top - $port_span}]-$top"
}
set scan_bottom [expr {$west_bottom + 2 * $port_span}]
puts $pin_sides "set_io_pin_constraint -pin_names {[ports_matching {scan_in* scan_en scan_mode}]} -region left:$scan_bottom-[expr {$scan_bottom + $scan_span}]"
puts $pin_sides "set_io_pin_constraint -pin_names {[ports_matching {cpl_*}]} -region right:[expr {$core_bottom + $shared_height + 1}]-[expr {$core_bottom + $shared_height + 9}]"
puts $pin_sides "set_io_pin_constraint -pin_names {[ports_matching {lane_*}]} -region right:[expr {$core_bottom + $shared_height + 10}]-[expr {$core_top - $bank_height}]"
puts $pin_sides "set_io_pin_constraint -pin_names {[ports_matching {scan_out*}]} -region right:[expr {$core_top - $bank_height}]-$core_top"
puts $pin_sides "set_io_pin_constraint -pin_names {[ports_matching $north_pins]} -region top:$margin-$ahb_right"
puts $pin_sides "set_io_pin_constraint -pin_names {[ports_matching $south_pins]} -region bottom:[expr {$clock_x - 4}]-[expr {$clock_x + 4}]"
close $pin_sides
source $::build/pin_sides.tcl
place_block_pins

# Station regions
# Four stations are placement regions: the trunk station in the middle of the band, the
# readout station east of it under the macros of banks 5 and 6, and the lane output and
# completion input registers in their strip at the east edge. The placement stage lays
# out every other station in its box.
# The readout station stands east of the middle so that the trunk to the lanes does not
# run beside the arrival and readout trunks through the middle of the band.
set east_strip 9.0
set band_bottom [expr {$core_bottom + $bank_height}]
set band_top [expr {$core_top - $bank_height}]
set middle_x [expr {($core_left + $core_right) / 2.0}]
set middle_y [expr {($band_bottom + $band_top) / 2.0}]
set shared_top [expr {$core_bottom + $shared_height}]
set station_regions [list \
  trunk_station [list [expr {$middle_x - 12}] [expr {$middle_y - 9}] [expr {$middle_x + 12}] [expr {$middle_y + 19.25}]] $::env(TRUNK_STATION_PATTERNS) \
  readout_station [list [expr {$core_left + 194.0}] [expr {$middle_y - 9}] [expr {$core_left + 218.0}] [expr {$middle_y + 3}]] $::env(READOUT_STATION_PATTERNS) \
  lane_output [list [expr {$core_right - $east_strip}] [expr {$shared_top + 10}] $core_right $band_top] $::env(LANE_OUTPUT_PATTERNS) \
  completion_input [list [expr {$core_right - $east_strip}] $shared_top $core_right [expr {$shared_top + 10}]] $::env(COMPLETION_INPUT_PATTERNS)]
foreach {name box patterns} $station_regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach pattern $patterns {
    foreach inst [instances_matching $pattern] {
      $group addInst $inst
      incr count
    }
  }
  puts [format "region %s: %d instances in (%.1f %.1f) to (%.1f %.1f)" $name $count {*}$box]
}

stage_check {timing macros}
stage_save floorplan
