# ECO edits on the routed wgc database: none yet

source [file join [file dirname [info script]] setup.tcl]
stage_load route

stage_save eco
