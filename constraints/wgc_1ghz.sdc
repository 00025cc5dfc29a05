# Coalescer constraints of the 1 GHz speed grade (ps, fF)

# Core clock and the core ports' budgets: 65%, 50% and 40% of the period
set ::wgc_core_period 1000
set ::wgc_ingress_budget 650
set ::wgc_lane_budget 500
set ::wgc_completion_budget 400

source [file join [file dirname [info script]] wgc.sdc]
