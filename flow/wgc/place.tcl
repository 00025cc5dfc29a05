# Taps, scan insertion and global placement of the wgc block

source [file join [file dirname [info script]] setup.tcl]
stage_load pdn
set block [ord::get_db_block]

# Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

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

# Scan chains
# 31 chains on the core clock and one on the fabric clock, each ending on the east edge.
set core_chains {}
for {set chain 0} {$chain < 31} {incr chain} {
  lappend core_chains [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
scan_stitch [dict create core_clk $core_chains fabric_clk {{scan_in[31] scan_out[31]}}] *stage1* stage1 stage2
scan_enable_tree scan_en BUFx4_ASAP7_75t_R 20 24
global_connect

# Pins again, now that the chains end where their last flops stand
source $::build/pin_sides.tcl
place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 0.096

# Timing-driven placement
global_placement -timing_driven -density $density -pad_left 1 -pad_right 1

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
repair_design -slew_margin 15 -cap_margin 10 -max_wire_length 80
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
