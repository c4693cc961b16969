# The 1 GHz grade takes the 850 MHz grade's file as it is.
source [file join [file dirname [info script]] .. tinos_cpe clock.tcl]
