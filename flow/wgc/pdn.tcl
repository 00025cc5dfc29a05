# Power grid of the wgc block

source [file join [file dirname [info script]] setup.tcl]
stage_load floorplan

# M8 and M9 have no resistance in the kit's parasitics; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2, M5 and M6 straps over the whole core and the macros, M7 straps
# sparse enough to leave most tracks to signals, and an M8 and M9 mesh for power only.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Stock via arrays between M6 and M7 and between M8 and M9 break the cut spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids
# The core's M5 straps cross every macro and join its M4 supply pins.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

stage_check {macros supply}
stage_save pdn
