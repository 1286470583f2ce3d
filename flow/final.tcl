source [file dirname [info script]]/fill.tcl
fill_metal
