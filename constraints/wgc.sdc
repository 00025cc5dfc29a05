# Coalescer constraints for the modes func and shift (ps, fF)

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "wgc.sdc: unknown mode $mode"
}

# Functional core period and core port budgets
# A speed grade's constraints set these before they read this file.
foreach {name value} {core_period 1250 ingress_budget 810 lane_budget 625 completion_budget 500} {
  if {![info exists ::wgc_$name]} {
    set ::wgc_$name $value
  }
}

# Clocks
if {$mode eq "func"} {
  set core_period $::wgc_core_period
  set fabric_period 2500
} else {
  set core_period 10000
  set fabric_period 10000
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 10 [get_clocks fabric_clk]

# OCV derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the cell derate.
foreach macro {fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Test mode
if {$mode eq "func"} {
  # Functional mode: scan shift is off and the reset synchronizers are in use.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: scan mode is off, so the reset synchronizers are not bypassed.
  set_case_analysis 0 [get_ports scan_mode]
} else {
  # Shift mode: every scan flop takes its scan input and every clock gate is open.
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode: the reset synchronizers are bypassed, as on the tester.
  set_case_analysis 1 [get_ports scan_mode]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

set ingress_inputs [get_ports {in_valid[*] in_node[*] in_record[*]}]
set ingress_outputs [get_ports {in_ready[*]}]
set lane_inputs [get_ports {lane_ready[*]}]
set lane_outputs [get_ports {lane_valid[*] lane_record[*] lane_node[*] lane_group[*] lane_last[*]}]
set completion_inputs [get_ports {cpl_valid cpl_group[*]}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*]
  ahb_hprot[*] ahb_hmastlock ahb_hready ahb_hwdata[*]}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

# Chain 31 is the fabric chain; the others shift on the core clock.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 31} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set fabric_scan_in [get_ports {scan_in[31]}]
set fabric_scan_out [get_ports {scan_out[31]}]

if {$mode eq "func"} {
  # Ingress ports
  set_input_delay {*}$core_outside -max $::wgc_ingress_budget $ingress_inputs
  set_input_delay {*}$core_outside -min 0 $ingress_inputs
  set_output_delay {*}$core_outside -max $::wgc_ingress_budget $ingress_outputs
  set_output_delay {*}$core_outside -min 0 $ingress_outputs

  # Launch lanes
  set_input_delay {*}$core_outside -max $::wgc_lane_budget $lane_inputs
  set_input_delay {*}$core_outside -min 0 $lane_inputs
  set_output_delay {*}$core_outside -max $::wgc_lane_budget $lane_outputs
  set_output_delay {*}$core_outside -min 0 $lane_outputs

  # Completions
  set_input_delay {*}$core_outside -max $::wgc_completion_budget $completion_inputs
  set_input_delay {*}$core_outside -min 0 $completion_inputs

  # AHB-Lite slave
  set_input_delay {*}$fabric_outside -max 1100 $ahb_inputs
  set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
  set_output_delay {*}$fabric_outside -max 1100 $ahb_outputs
  set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

  # Scan ports
  # The limits give the scan ports no budget in this mode. A scan input only reaches the
  # deselected scan input of its chain's first flop, and a scan output is the plain output
  # of its chain's last flop, so each is bounded by one period of its clock from or to the
  # pin, and keeps its hold check.
  set_input_delay {*}$core_outside 0 $core_scan_in
  set_max_delay -ignore_clock_latency -from $core_scan_in $core_period
  set_output_delay {*}$core_outside 0 $core_scan_out
  set_max_delay -ignore_clock_latency -to $core_scan_out $core_period
  # Fabric chain, bounded alike.
  set_input_delay {*}$fabric_outside 0 $fabric_scan_in
  set_max_delay -ignore_clock_latency -from $fabric_scan_in $fabric_period
  set_output_delay {*}$fabric_outside 0 $fabric_scan_out
  set_max_delay -ignore_clock_latency -to $fabric_scan_out $fabric_period
} else {
  # Scan ports
  set_input_delay {*}$core_outside -max 3000 $core_scan_in
  set_input_delay {*}$core_outside -min 0 $core_scan_in
  set_output_delay {*}$core_outside -max 3000 $core_scan_out
  set_output_delay {*}$core_outside -min 0 $core_scan_out
  set_input_delay {*}$fabric_outside -max 3000 $fabric_scan_in
  set_input_delay {*}$fabric_outside -min 0 $fabric_scan_in
  set_output_delay {*}$fabric_outside -max 3000 $fabric_scan_out
  set_output_delay {*}$fabric_outside -min 0 $fabric_scan_out

  # Functional ports
  # The limits give the functional ports no budget in shift mode, where their flops
  # shift and their data inputs are deselected. Each is bounded by one shift period from
  # or to the pin, and keeps its hold check.
  set core_inputs [concat $ingress_inputs $lane_inputs $completion_inputs]
  set core_outputs [concat $ingress_outputs $lane_outputs]
  set_input_delay {*}$core_outside 0 $core_inputs
  set_max_delay -ignore_clock_latency -from $core_inputs $core_period
  set_output_delay {*}$core_outside 0 $core_outputs
  set_max_delay -ignore_clock_latency -to $core_outputs $core_period
  # AHB-Lite ports, bounded alike on the fabric clock.
  set_input_delay {*}$fabric_outside 0 $ahb_inputs
  set_max_delay -ignore_clock_latency -from $ahb_inputs $fabric_period
  set_output_delay {*}$fabric_outside 0 $ahb_outputs
  set_max_delay -ignore_clock_latency -to $ahb_outputs $fabric_period
}

# Port hold margin of the layout flow
# The flow times both corners in one session, where the port budgets' reference register
# is chosen over both corners at once; sign-off chooses it at each corner alone and read
# input hold 8 ps below the flow's own figure (run 016). The flow therefore asks every
# data input for more hold; sign-off and the hand-off views leave the variable unset.
if {[info exists ::env(FLOW_PORT_HOLD_MARGIN)]} {
  set early [expr {-$::env(FLOW_PORT_HOLD_MARGIN)}]
  set_input_delay {*}$core_outside -min $early [concat $ingress_inputs $lane_inputs $completion_inputs $core_scan_in]
  set_input_delay {*}$fabric_outside -min $early [concat $ahb_inputs $fabric_scan_in]
}

# Test control
set_input_delay {*}$core_outside -max 0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_mode}]

# Resets
# Both resets are asynchronous inputs. Each reaches the first stage of its own
# synchronizer, and through the scan-mode bypass the registers that it clears; one
# period of the clock that it serves bounds every such path, and hold has no meaning
# for an asynchronous input.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$fabric_outside 0 [get_ports fabric_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
set_false_path -hold -from [get_ports core_rst_n]
# Fabric reset bound as above.
set_max_delay -ignore_clock_latency -from [get_ports fabric_rst_n] $fabric_period
set_false_path -hold -from [get_ports fabric_rst_n]

# Clock crossing
# The AHB crossing is a toggle handshake: each side holds its data stable until the
# other side has synchronized the toggle over two of its own cycles, and the reset
# copies pass through two-flop synchronizers. Only a bound on the wire and logic delay
# matters, so we take one core period in both directions and drop hold.
set_max_delay -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk] $core_period
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Core to fabric half of the same handshake, bounded alike.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk] $core_period
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
