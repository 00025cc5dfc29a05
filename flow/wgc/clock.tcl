# Clock trees of the wgc block

source [file join [file dirname [info script]] setup.tcl]
stage_load place
set block [ord::get_db_block]

# Macro clock pins
# Each macro clock pin hangs alone on the gated net of its wrapper's clock gate. The
# tree builder would put these pins on a macro tree of their own and clock the SRAMs
# well before their flops, so they leave their nets while the tree is built and join
# them again behind their gates, which then stand on the register tree.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter is_clock] {
    set iterm [sta::sta_to_db_pin $pin]
    lappend macro_clock_pins [list $iterm [$iterm getNet]]
  }
}
puts "clock: [llength $macro_clock_pins] macro clock pins"

# An ICGx1 gives a macro clock pin (25 fF) a 290 ps edge and 160 ps of delay at SS, so
# the gates that feed macros take a stronger size.
set macro_gate [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set macro_gates {}
foreach entry $macro_clock_pins {
  lassign $entry iterm net
  set gate [[$net getFirstOutput] getInst]
  $gate swapMaster $macro_gate
  lappend macro_gates $gate
  $iterm disconnect
}

# Register trees
# LVT buffers keep the insertion delay short, which the ingress ready output needs. The
# slew aim is tighter than the libraries' own, for the clock-pin slew limit at typical.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set_cts_config -root_buf BUFx16f_ASAP7_75t_L -buf_list $clock_buffers

# The spare flops are free while the tree is built: the tree builder moves their clock
# pins onto its leaves, and OpenROAD's stops on a dont_touch flop (ODB-0370).
set spare_flops [spare_instances 1]
foreach inst $spare_flops {
  $inst setDoNotTouch 0
}
clock_tree_synthesis -max_slew 60 -max_skew 40
foreach inst $spare_flops {
  $inst setDoNotTouch 1
}
puts "clock: [llength $spare_flops] spare flops on the tree"

# Macro clock pins back on their gated nets
# The tree hangs each macro gate on a leaf net beside registers, so the gate's own delay
# would clock the macro about 75 ps after the register mean, and every macro input would
# need hold buffers. Each gate moves three levels up the tree instead, which clocks the
# macros about 25 ps ahead of the mean at FF. The macro inputs keep over 90 ps of setup
# slack at SS, and this stage's hold buffers fell from 4,256 at two levels to 2,747.
foreach entry $macro_clock_pins {
  lassign $entry iterm net
  $iterm connect $net
}
set levels_up 3
foreach gate $macro_gates {
  set clock_pin [$gate findITerm CLK]
  set clock_net [$clock_pin getNet]
  for {set level 0} {$level < $levels_up} {incr level} {
    set driver [$clock_net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set clock_net [[[$driver getInst] findITerm A] getNet]
  }
  $clock_pin disconnect
  $clock_pin connect $clock_net
}

# Scan enable tree
# The functional mode holds scan_en at 0, so timing repair reads the enable tree as a
# constant and may take out or shrink its cells. That once left an inverter driving 16
# SE and buffer pins with 460 ps edges in sign-off. The tree's cells are kept, and
# design repair may still buffer its nets.
set enable_nets [list [[$block findBTerm scan_en] getNet]]
set enable_cells 0
for {set index 0} {$index < [llength $enable_nets]} {incr index} {
  foreach iterm [[lindex $enable_nets $index] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
    $inst setDoNotTouch 1
    incr enable_cells
    lappend enable_nets [[$inst findITerm Y] getNet]
  }
}
puts "clock: $enable_cells cells of the scan enable tree kept"

# Timing repair behind the tree
# Port budgets count from the registers' mean clock arrival once the tree stands, so the
# constraints are read again.
set ::clock_tree_built 1
stage_read_constraints
estimate_parasitics -placement

# Scan chains along the tree, before hold repair sees their hops
set chain_ports {}
for {set chain 0} {$chain < 32} {incr chain} {
  lappend chain_ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
scan_reorder $chain_ports *stage1* stage1 stage2
estimate_parasitics -placement
report_clock_latency -clock core_clk
report_clock_latency -clock fabric_clk
report_clock_skew -clock core_clk
report_clock_skew -clock fabric_clk
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_electrical
repair_setup_and_hold 10 5
stations_home
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_latency -clock core_clk
report_clock_skew -clock core_clk
report_clock_skew -clock fabric_clk

# Port registers within 5% of the period of the mean arrival (62.5 ps on the core clock
# at 800 MHz, 50 ps at 1 GHz, 125 ps on the fabric clock), the window that sign-off
# holds them to
set port_window 62.5
if {[info exists ::env(FLOW_PORT_SKEW_PS)] && $::env(FLOW_PORT_SKEW_PS) ne ""} {
  set port_window $::env(FLOW_PORT_SKEW_PS)
}
report_port_skew core_clk $port_window
report_port_skew fabric_clk 125.0

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_design_area

stage_check
stage_save clock
