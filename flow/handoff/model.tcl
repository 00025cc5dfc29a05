# Port timing of the block's Liberty model, placed alone in a shell

source [file join [file dirname [info script]] port_timing.tcl]

read_liberty $::env(MODEL_LIBERTY)
read_verilog $::env(MODEL_SHELL)
link_design wgc_shell

proc read_table {file_name} {
  set file [open $file_name]
  set rows [lmap line [split [string trim [read $file]] \n] { split $line \t }]
  close $file
  return $rows
}

# Clocks and loads of the block, and no uncertainty
foreach row [read_table $::env(MODEL_CONTEXT)] {
  switch [lindex $row 0] {
    clock {
      lassign $row - name source period
      create_clock -name $name -period $period [get_ports $source]
    }
    load {
      lassign $row - port load
      set_load $load [get_ports $port]
    }
  }
}
set_propagated_clock [all_clocks]

# OCV derate
# The model's delay arcs (clock to output, clock tree paths) are written without the
# derate, and its setup and hold checks with it, so the top's cell derate applies to the
# model as to any cell.
set ocv $::env(MODEL_OCV)
set_timing_derate -early [expr {1 - $ocv}] -cell_delay
set_timing_derate -late [expr {1 + $ocv}] -cell_delay

# Port clocks as the block's port timing found them
set constrained {}
foreach row [lrange [read_table $::env(MODEL_BLOCK)] 1 end] {
  lassign $row port direction check clock
  if {[dict exists $constrained $port $clock]} continue
  dict set constrained $port $clock 1
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock -add_delay [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock -add_delay [get_ports $port]
  }
}

write_port_timing $::env(MODEL_OUT)
