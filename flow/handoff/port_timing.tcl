# Port timing procedures shared by the block's and the model's sessions

proc port_clock_names {} {
  lmap clock [all_clocks] { get_name $clock }
}

proc port_is_clock {port} {
  expr {[get_name $port] in [lmap clock [all_clocks] { get_name [lindex [get_property $clock sources] 0] }]}
}

# Port timing as a Liberty model states it
# Each figure counts from the clock edge at the clock port: setup and hold of an input as
# its checks state them, and the arrival at an output for clock-to-output. One line for
# each port, check and clock, with the register and its clock latency.
proc write_port_timing {file_name} {
  set file [open $file_name w]
  puts $file "port\tdirection\tcheck\tclock\tps\tregister\tlatency_ps"
  foreach port [lsort -dictionary -unique [concat [lmap p [all_inputs] { get_name $p }] [lmap p [all_outputs] { get_name $p }]]] {
    set object [get_ports $port]
    if {[port_is_clock $object]} continue
    set direction [get_property $object direction]
    foreach side {max min} {
      foreach clock [port_clock_names] {
        if {$direction eq "input"} {
          set ends [find_timing_paths -from $object -path_delay $side -path_group $clock \
            -group_path_count 1 -endpoint_path_count 1]
        } else {
          set ends [find_timing_paths -to $object -path_delay $side -path_group $clock \
            -group_path_count 1 -endpoint_path_count 1]
        }
        foreach end $ends {
          puts $file [join [port_timing_line $port $direction $side $clock $end] \t]
        }
      }
    }
  }
  close $file
}

proc port_timing_line {port direction side clock end} {
  set points [get_property $end points]
  set arrival [$end data_arrival_time]
  if {$direction eq "input"} {
    # Data delay from the pin against the capture clock's edge and latency
    set data [expr {$arrival - [[lindex $points 0] arrival]}]
    set capture [expr {[$end data_required_time] - [$end target_clk_time]}]
    if {$side eq "max"} {
      set check setup
      set figure [expr {$data - $capture}]
    } else {
      set check hold
      set figure [expr {$capture - $data}]
    }
    set register [get_full_name [$end pin]]
    set latency [$end target_clk_delay]
  } else {
    # Launched at the rising edge one period before a setup capture, or at the hold capture
    set check [expr {$side eq "max" ? "output_max" : "output_min"}]
    set edge [$end target_clk_time]
    if {$side eq "max"} {
      set edge [expr {$edge - [[$end target_clk] period]}]
    }
    set figure [expr {$arrival - $edge}]
    set launch [[lindex $points 0] pin]
    set register [get_full_name $launch]
    set latency 0.0
    foreach pin [get_pins -quiet -of_objects [$launch instance]] {
      if {[get_property $pin is_register_clock]} {
        set latency [expr {[sta::Pin_arrival $pin rise $side] - $edge}]
      }
    }
  }
  list $port $direction $check $clock [format %.2f [expr {$figure * 1e12}]] $register [format %.2f [expr {$latency * 1e12}]]
}

# Clocks with their ports and periods, and the load on each output, for the model's shell
proc write_port_context {file_name} {
  set file [open $file_name w]
  foreach clock [all_clocks] {
    set source [get_name [lindex [get_property $clock sources] 0]]
    puts $file [join [list clock [get_name $clock] $source [format %.1f [get_property $clock period]]] \t]
  }
  foreach port [lsort -dictionary [lmap p [all_outputs] { get_name $p }]] {
    set load [sta::port_ext_pin_cap [get_ports $port] max]
    puts $file [join [list load $port [format %.3f [expr {$load * 1e15}]]] \t]
  }
  close $file
}

# Worst setup and hold slack at each port and corner, under the block's own budgets
proc write_port_slacks {file_name corners} {
  set file [open $file_name w]
  puts $file "port\tdirection\tcorner\tcheck\tslack_ps"
  foreach port [lsort -dictionary -unique [concat [lmap p [all_inputs] { get_name $p }] [lmap p [all_outputs] { get_name $p }]]] {
    set object [get_ports $port]
    if {[port_is_clock $object]} continue
    set direction [get_property $object direction]
    set ends_at [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach corner $corners {
      foreach side {max min} check {setup hold} {
        set ends [find_timing_paths $ends_at $object -path_delay $side -corner $corner \
          -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        if {![llength $ends]} continue
        set slack [lindex [lsort -real [lmap end $ends { $end slack }]] 0]
        puts $file [join [list $port $direction $corner $check [format %.2f [expr {$slack * 1e12}]]] \t]
      }
    }
  }
  close $file
}
