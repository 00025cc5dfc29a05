# Routing of the wgc block: not written yet, the clock-stage database passes through

source [file join [file dirname [info script]] setup.tcl]
stage_load clock

stage_save route
