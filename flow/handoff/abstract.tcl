# LEF abstract and logic netlist of the final layout

read_db $::env(HANDOFF_ODB)

# Each layer in use is blocked over the whole die; scripts/handoff_lef.py then gives the
# supply straps as pins and keeps the blockages to the signal layers.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF_RAW)

# Netlist without fillers, decaps and taps: masters that have no signal pin
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
puts "abstract: [llength $physical] physical-only masters left out of the netlist"
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
