# Scan insertion by database edits: flop swap, stitching by location, enable tree

# Replace each plain flop by its scan twin under the same name, so that register
# names still pair with the RTL. The twin has the same D, CLK and QN pins.
proc scan_swap {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [$block findNet $scan_enable]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> size vt]} continue
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
      error "no scan twin for $master_name"
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    # keep the flop in its station region
    if {$group ne "NULL"} {
      $group addInst $scan
    }
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable_net
    if {$status ne "NONE"} {
      $scan setLocation {*}$location
      $scan setPlacementStatus $status
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped"
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc scan_clock_domain {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Chains by clock domain, each ordered from west to east in a band of rows.
# A synchronizer's first stage is always followed by its own second stage, so no
# chain ends on it and its output feeds nothing beyond that stage. Synchronizer
# registers are found by name: first_stage matches the first stages, and replacing
# first_name by second_name in such a name gives the second stage.
proc scan_stitch {domains first_stage first_name second_name} {
  set block [ord::get_db_block]
  set flops [dict create]
  set domain_of [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    # spare flops stay off the chains, their inputs tied
    if {[string match spare_* [$inst getName]]} continue
    set domain [scan_clock_domain [$inst findITerm CLK]]
    if {![dict exists $domains $domain]} {
      error "scan: [$inst getName] is clocked from '$domain', which has no chains"
    }
    dict lappend flops $domain $inst
    dict set domain_of [$inst getName] $domain
  }

  # synchronizer pairs, by the register names of the synchronizer wrappers
  set follower [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match SDFH* [[$inst getMaster] getName]] || ![string match $first_stage $name]} continue
    set second [$block findInst [string map [list $first_name $second_name] $name]]
    if {$second eq "NULL"} {
      error "scan: synchronizer stage $name has no second stage"
    }
    dict set follower $name $second
  }
  set followers [lmap inst [dict values $follower] {$inst getName}]

  dict for {domain ports} $domains {
    # units: a flop, or a first stage with its second stage
    set units {}
    foreach inst [dict get $flops $domain] {
      if {[$inst getName] in $followers} continue
      set members [list $inst]
      if {[dict exists $follower [$inst getName]]} {
        lappend members [dict get $follower [$inst getName]]
      }
      lassign [$inst getLocation] x y
      lappend units [list $x $y $members]
    }
    set chains [llength $ports]
    set units [lsort -integer -index 1 $units]
    set total [llength $units]
    for {set chain 0} {$chain < $chains} {incr chain} {
      set first [expr {$chain * $total / $chains}]
      set last [expr {($chain + 1) * $total / $chains - 1}]
      set band [lsort -integer -index 0 [lrange $units $first $last]]
      set members {}
      foreach unit $band {
        lappend members {*}[lindex $unit 2]
      }
      lassign [lindex $ports $chain] scan_in scan_out
      scan_connect_chain $members $scan_in $scan_out
    }
    puts "scan: $domain has $chains chains over [llength [dict get $flops $domain]] flops"
  }
}

proc scan_connect_chain {members scan_in scan_out} {
  set block [ord::get_db_block]
  set in_port [$block findBTerm $scan_in]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block $scan_in]
    $in_port connect $in_net
  }
  foreach inst $members {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $in_net
    set in_net [[$inst findITerm QN] getNet]
  }

  # the scan output leaves its tie cell for the last flop of the chain
  set port [$block findBTerm $scan_out]
  set old_net [$port getNet]
  $port disconnect
  $port connect $in_net
  if {$old_net ne "NULL" && ![llength [$old_net getBTerms]]} {
    foreach iterm [$old_net getITerms] {
      set inst [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$inst getMaster] getName]]} {
        set used 0
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $inst
        }
      }
    }
    odb::dbNet_destroy $old_net
  }
}

# A two-level buffer tree on the scan enable: one leaf buffer for each cluster of
# loads in a grid of tiles, and one branch buffer for every group of leaves.
proc scan_enable_tree {port_name buffer_master tile_um max_loads} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set root [[$block findBTerm $port_name] getNet]
  set tile [dbu $tile_um]
  set clusters [dict create]
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    dict lappend clusters [list [expr {$x / $tile}] [expr {$y / $tile}]] $iterm
  }
  set leaves {}
  set index 0
  dict for {key loads} $clusters {
    for {set first 0} {$first < [llength $loads]} {incr first $max_loads} {
      set group [lrange $loads $first [expr {$first + $max_loads - 1}]]
      lappend leaves [scan_buffer $block $master $root $group "scan_enable_leaf_$index"]
      incr index
    }
  }
  set leaves [lsort -integer -index 0 [lmap leaf $leaves {list {*}[[$leaf getInst] getLocation] $leaf}]]
  set index 0
  for {set first 0} {$first < [llength $leaves]} {incr first $max_loads} {
    set group [lmap entry [lrange $leaves $first [expr {$first + $max_loads - 1}]] {lindex $entry 2}]
    scan_buffer $block $master $root $group "scan_enable_branch_$index"
    incr index
  }
  puts "scan: enable tree with [llength $leaves] leaf and $index branch buffers"
}

# Moves the loads to a new buffer at their centre, driven from the root net; returns its input pin
proc scan_buffer {block master root loads name} {
  set net [odb::dbNet_create $block "${name}_net"]
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    $iterm disconnect
    $iterm connect $net
  }
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

# Chain order after the clock tree
# Placement order lets a chain hop between flops on different branches of the tree,
# where hold at FF needs a buffer or two on most hops. Each chain keeps its flops and
# its two ends, and in between it visits the branches of the tree from west to east.
# Within a branch its leaf nets follow by rising clock arrival and within a leaf by
# location, so that most hops stay on one leaf net and the hop out of a branch is
# launched by its latest leaf.
proc scan_reorder {chain_ports first_stage first_name second_name} {
  set block [ord::get_db_block]
  set moved 0
  set removed 0
  foreach ports $chain_ports {
    lassign $ports scan_in scan_out
    set flops [scan_chain_flops $scan_in $scan_out]

    # units: a flop, or a synchronizer's first stage with its second stage
    set units {}
    for {set index 0} {$index < [llength $flops]} {incr index} {
      set inst [lindex $flops $index]
      set members [list $inst]
      if {[string match $first_stage [$inst getName]]} {
        set second [lindex $flops [incr index]]
        if {[$second getName] ne [string map [list $first_name $second_name] [$inst getName]]} {
          error "scan: [$inst getName] is not followed by its second stage on $scan_out"
        }
        lappend members $second
      }
      lappend units $members
    }
    set first [lindex $units 0]
    set last [lindex $units end]

    # branches, leaf nets and arrivals of the inner units
    set branches [dict create]
    foreach members [lrange $units 1 end-1] {
      set clock_pin [[lindex $members 0] findITerm CLK]
      set leaf [$clock_pin getNet]
      set branch $leaf
      if {[$leaf getFirstOutput] ne "NULL"} {
        set branch [[[[$leaf getFirstOutput] getInst] findITerm [scan_clock_input $leaf]] getNet]
      }
      lassign [[lindex $members 0] getLocation] x y
      dict lappend branches [$branch getName] [list [$leaf getName] $x $members]
    }
    set arrival [dict create]
    set branch_order {}
    dict for {branch entries} $branches {
      set sum 0
      foreach entry $entries {
        set leaf [lindex $entry 0]
        if {![dict exists $arrival $leaf]} {
          set pin [get_pins "[[lindex $entry 2 0] getName]/CLK"]
          dict set arrival $leaf [get_property $pin arrival_max_rise]
        }
        incr sum [lindex $entry 1]
      }
      lappend branch_order [list $branch [expr {$sum / [llength $entries]}]]
    }

    set order [list $first]
    foreach item [lsort -integer -index 1 $branch_order] {
      set entries [dict get $branches [lindex $item 0]]
      set keyed [lmap entry $entries {list [dict get $arrival [lindex $entry 0]] [lindex $entry 0] [lindex $entry 1] [lindex $entry 2]}]
      foreach entry [lsort -real -index 0 [lsort -dictionary -index 1 [lsort -integer -index 2 $keyed]]] {
        lappend order [lindex $entry 3]
      }
    }
    lappend order $last
    set before [lsort [lmap members $units {[lindex $members 0] getName}]]
    if {[lsort [lmap members $order {[lindex $members 0] getName}]] ne $before} {
      error "scan: the new order of $scan_out lost a flop"
    }

    # scan inputs onto their new predecessors
    set previous [lindex $first end]
    foreach members [lrange $order 1 end] {
      set head [lindex $members 0]
      set source [[$previous findITerm QN] getNet]
      set si [$head findITerm SI]
      if {[$si getNet] ne $source} {
        set old [$si getNet]
        $si disconnect
        $si connect $source
        incr moved
        incr removed [scan_drop_idle_buffers $old]
      }
      set previous [lindex $members end]
    }
  }
  puts "scan: chains reordered along the clock tree, $moved scan inputs moved, $removed idle buffers removed"
}

# Clock input pin name of a leaf net's driver (a clock buffer or a clock gate)
proc scan_clock_input {net} {
  set master [[[$net getFirstOutput] getInst] getMaster]
  expr {[string match ICG* [$master getName]] ? "CLK" : "A"}
}

# Flops of one chain in shift order, followed from its scan input
proc scan_chain_flops {scan_in scan_out} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $scan_in] getNet]
  set flops {}
  set out_net [[$block findBTerm $scan_out] getNet]
  for {set count 0} {$count < 5000} {incr count} {
    set next [scan_next_input $net]
    if {$next eq "NULL"} {
      if {![scan_reaches $net $out_net]} {
        error "scan: chain of $scan_in ends before $scan_out"
      }
      return $flops
    }
    set inst [$next getInst]
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  error "scan: chain of $scan_in does not end"
}

# The scan input behind a net, through buffers and pairs of inverters, which the
# repairs after stitching may have put between two flops. Repair also picks the clock
# inverters (CKINVDC) for data, so they count as inverters here.
proc scan_next_input {net {inverted 0} {depth 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
      if {!$inverted} {
        lappend found $iterm
      }
    } elseif {[regexp {^(BUF|INV|CKINV)} $master_name kind] && $depth < 16} {
      set behind [scan_next_input [[$inst findITerm Y] getNet] [expr {$inverted ^ ($kind ne "BUF")}] [expr {$depth + 1}]]
      if {$behind ne "NULL"} {
        lappend found $behind
      }
    }
  }
  if {[llength $found] > 1} {
    error "scan: [$net getName] reaches [llength $found] scan inputs"
  }
  expr {[llength $found] ? [lindex $found 0] : "NULL"}
}

proc scan_reaches {net target {depth 0}} {
  if {$net eq $target} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] && $depth < 16
        && [scan_reaches [[$inst findITerm Y] getNet] $target [expr {$depth + 1}]]} {
      return 1
    }
  }
  return 0
}

# Buffers and inverters left driving nothing once a scan input has moved, back towards
# the flop
proc scan_drop_idle_buffers {net} {
  set removed 0
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    if {[llength $loads]} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} break
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}
