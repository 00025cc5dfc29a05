# Clock tree of the wgc block: not built yet, the placed database passes through

source [file join [file dirname [info script]] setup.tcl]
stage_load place

stage_save clock
