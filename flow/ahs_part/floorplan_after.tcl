source [file join [file dirname [file normalize [info script]]] .. common scan_swap.tcl]
source [file join [file dirname [file normalize [info script]]] port_flops.tcl]
