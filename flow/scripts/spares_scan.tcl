# Spare cells, then the scan chains, after global placement

source [file join [file dirname [info script]] spares.tcl]
source $::env(SCAN_STITCH_TCL)
