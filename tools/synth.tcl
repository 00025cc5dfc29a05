# Synthesis of the coalescer with gatesyn
# Inputs come from make through the environment (tools/tools.mk).

set top $env(DESIGN_TOP)
set out $env(SYNTH_OUT)

set_thread_count $env(THREADS)

# Libraries
# Standard cells first, since the first file sets the time unit (ps); the macros'
# typical Liberty is in ns and comes last.
foreach lib $env(SYNTH_CELL_LIBS) {
  read_liberty $lib
}
foreach lib $env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef -tech $env(TECH_LEF)
foreach lef $env(SYNTH_LEFS) {
  read_lef $lef
}

# Cells barred from mapping
# DFFHQx4 and the other flops below have no scan twin of the same function. The
# xp cells are barred by the kit's own flow for pin access. Scan flops are put in
# by the layout flow, not by synthesis.
set_dont_use $env(SYNTH_DONT_USE)

# Register rules
# Same polarity keeps the stored value of each register as the RTL has it, and the
# keep policy stops registers that are equal or constant from reset from merging,
# so that every RTL register has its own flop for the RTL and equivalence checks.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}$env(RTL_FILES)
link_design $top

# Instantiated kit cells
# The wrappers instantiate the ICG cells and the test muxes of the reset
# bypass. dont_touch keeps a clock gate whose enable synthesis can prove always
# on, and keeps each test mux a cell of its own, so that case analysis on
# scan_mode cuts the raw reset from the logic in functional mode.
set kit_cells [get_cells -hierarchical -quiet -filter "ref_name =~ *_ASAP7_75t_*"]
if {[llength $kit_cells]} {
  set_dont_touch $kit_cells
}

set env(SIGNOFF_MODE) func
read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $env(SDC_FILE)

synthesize -effort $env(SYNTH_EFFORT) -stages $env(SYNTH_STAGES)

report_cell_usage -flat > $env(SYNTH_REPORTS)/cells.rpt
report_design_area > $env(SYNTH_REPORTS)/area.rpt
report_checks -path_count 20 -group_path_count 5 > $env(SYNTH_REPORTS)/timing.rpt
report_wns > $env(SYNTH_REPORTS)/wns.rpt
report_tns > $env(SYNTH_REPORTS)/tns.rpt

write_netlist -noattr $out
