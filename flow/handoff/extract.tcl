# Parasitics of the final layout for the hand-off

set platform $::env(PLATFORM_DIR)

# This runs in openroad, since the SPEF must equal the sign-off extraction's and the
# router's own extractor gives more capacitance on this layout.
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# Via resistances
# The technology LEF gives the cuts no resistance, so they come from the kit's timing
# setup (kilohms there, ohms here). The kit gives V9 none; it takes V8's, as in sign-off.
set via_ohms {}
set rc_file [open $platform/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
    dict set via_ohms $via [expr {$kilohms * 1000.0}]
  }
}
close $rc_file
if {![dict exists $via_ohms V8]} {
  error "no resistance for V8 in $platform/setRC.tcl"
}
dict set via_ohms V9 [dict get $via_ohms V8]
dict for {via ohms} $via_ohms {
  [[ord::get_db_tech] findLayer $via] setResistance $ohms
}
puts "extract: via resistances (ohm) $via_ohms"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
